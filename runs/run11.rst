Runs 11 to 14: power grid for the static drop
=============================================

Run 9's grid failed the drop limit of 3 % (21 mV at 0.7 V) on both rails::

   fail drop/VDD: 5.734 % (at most 3), 40.1 mV at u_replay.entry_data_q[0][132]$_DFFE_PP_ (38.853, 80.19)
   fail drop/VSS: 9.0341 % (at most 3), 63.2 mV at _058129_ (12.798, 2.7)

The median drop was 17 mV on VDD and 21 mV on VSS, so the grid itself was short of metal, not only the corners.
The power report shows where the current goes. Of 91 mW, 67 mW is in the ten SRAMs: each 256x128 macro draws
7.1 mW (4.0 mW stated for the array and 3.1 mW from its Liberty view), which is 10.2 mA on 16.7 by 84 um, or
7 uA/um2. The logic averages 1 uA/um2 and reaches 3 uA/um2 in the busiest 20 um tiles. The two rows of port and
clock buffers along the south edge draw about 9 uA/um2 (0.8 mW in 20 by 7 um at the south-west corner).

Resistance
----------

Sign-off takes the kit's resistances, whatever the flow sets:

.. list-table::
   :header-rows: 1

   * - Layers
     - Sheet (ohm/sq)
     - Vias (ohm a cut)
   * - M1, M2
     - 1.268, 0.832 (28 ohm/um for the two 18 nm rails together)
     - V1 to V3: 17.2
   * - M5, M6
     - 0.463, 0.380
     - V4, V5: 11.8
   * - M7 to M9
     - 0.401
     - V6, V7: 8.2; V8: 6.3

Strap sizes
-----------

Each level was sized for the largest load, one 256x128 SRAM, with a budget of about 15 mV a rail. A strap that
collects a current j per um and is tapped every P drops j r P\ :sup:`2` / 8 between taps. A bump that feeds a
share of radius b through a pad of radius a into a mesh of sheet resistance R drops I R / 2 pi (ln(b/a) - 1/2).

.. list-table::
   :header-rows: 1

   * - Level
     - Run 9
     - Now
     - Drop now
   * - M5 over an SRAM: six 0.12 um straps a net (3.9 ohm/um, 1.7 mA each)
     - tapped every 21.6 um (4.5 mV)
     - tapped every 10.7 um
     - 1.1 mV
   * - V5 from those straps to M6
     - 24 taps (2.5 mV)
     - 48 taps
     - 1.3 mV
   * - M6 to M8 through the M7 stubs (three V6 cuts, 3.2 ohm a stub, three stubs over an SRAM)
     - 0.87 mA a stub (2.8 mV)
     - 0.44 mA a stub
     - 1.4 mV
   * - M8 and M9 from a bump of 8 mA, with a share of 26 um radius
     - 1.6 um straps every 21.6 um on each layer (2.7 ohm/sq together), fed at one point (10 mV)
     - 1.6 um straps every 10.7 um on M8 and 5.4 um on M9 (0.9 ohm/sq), fed under a 16 um pad
     - 0.8 mV
   * - Rails between M5 straps 10.7 um apart, at 3 uA/um2
     - 0.6 mV
     - 0.6 mV
     - 0.6 mV

The estimate for run 9 adds up to about 20 mV, close to its median, and the new grid to about 5 mV. M8 and M9
carry no signal (the block routes up to M7), so they take the most metal: 1.6 um straps, with the 1 um spacing
that the deck asks between wide M8 and M9 edges. M5 keeps its count of straps and M6 doubles, which costs a few
percent of their tracks. The M7 stubs stay at the via stacks on the two tracks beside each reserved track.

Feed points
-----------

Run 9 fed each rail at one point a bump, every 43.2 um across and 50 um along. VSS's first column stood 38 um
from the west edge, which put its worst drop in the south-west corner. The bumps now form a checkerboard of 6 by 8
over the block at 31.2 by 34.4 um, in the range of fine-pitch micro-bumps, so each rail still has a bump every
2,000 um2 or so, and no point of the core lies more than 42 um from a bump of either rail. Each bump lands as a
16 um pad and feeds every strap of its net under the pad at points 2 um apart (``scripts/bump_sources.py``).

Edges
-----

With the denser mesh (run 11), the median fell to 3 mV, and the drop built up only along the south edge, on VSS
from 9 mV at the first VSS strap (7.4 um up) to 30 mV in the bottom rows::

   fail drop/VSS: 4.2409 % (at most 3), 29.7 mV at output1463 (2.295, 2.7)

The rails end at the core's edge, and the current of the port buffers there had to climb two 0.12 um M5 straps to
the first M6 strap. From run 12 on, the M6 and M8 straps of the two rails run in pairs 2.7 um apart, with the
pitch fitted to the core, so that both rails have a strap within 3.5 um of the south and north edges. Run 12
then failed only on the one VSS rail (y = 2.7) that serves both rows of port buffers, 5.7 um west of the first
VSS M5 strap::

   fail drop/VSS: 3.6856 % (at most 3), 25.8 mV at output1274 (2.295, 2.7)

From run 13 on, the M5 straps run in pairs too, fitted to the core's width, so that no rail ends more than
3 um from a strap of its net.

======================================= ============ ============ ============ ============
Figure                                  Run 9        Run 11       Run 12       Runs 13, 14
======================================= ============ ============ ============ ============
VDD drop, worst                         40.1 mV      16.7 mV      13.4 mV      not measured
VSS drop, worst                         63.2 mV      29.7 mV      25.8 mV      not measured
VDD and VSS drop, median                17, 21 mV    3.2, 2.7 mV  2.1, 2.1 mV  not measured
M6 usage at global route                29.3 %       30.8 %       31.2 %       32.7 %
Edges over the adjusted capacity        23           192          121          209, 133
Detailed route violations               0            0            0            0
======================================= ============ ============ ============ ============

No gcell edge is over its real capacity in any run. Those over the adjusted capacity lie on M6, all with free
tracks, and detailed routing left no violation in any of them.

Run 12's layout also passed drc on 101 windows (the M7 stubs now run past their M8 straps at both ends, and no
V7.M7.EN.1 marker is left), sdc (the scan inputs' budget) and structure. The same check on run 10's layout, which
was built before the stub change, still found 18 V7.M7.EN.1 markers.

Runs 13 and 14 did not reach a drop figure. The workload failed on the netlist while the RTL and the testbench in
the work tree were being changed, so the power check, and the drop check behind it, stopped::

   error run: the workload test=workload,seed=1 fails on the final netlist: BENCH FAIL, after: MISMATCH 45.419 ns,
   cycle 12, port reg_rdata: expected 8018, seen 8020

Run 14 is run 13's grid on run 12's netlist. The grid with M5 pairs is judged for drop by the final run.
