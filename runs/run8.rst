Run 8: first whole sign-off
===========================

Run 8 took the RTL of the work tree through the flow to GDS and the hand-off views, and then through
the whole sign-off run (both modes, slow, typical and fast corners, extracted parasitics), which took
32 minutes. The layout met every timing and clock check::

   PASS  slack        39 of 39 items passed, 321 s
   PASS  clocks       16 of 16 items passed, 1499 s
   PASS  routing      6 of 6 items passed, 1288 s
   PASS  lvs          7 of 7 items passed, 302 s
   PASS  equiv        6 of 6 items passed, 335 s
   PASS  rtl          7 of 7 items passed, 783 s
   figures: setup_slack_ns=0.0478 hold_slack_ns=0.008958 cell_area_um2=10576 wire_length_um=6.0703e+05

Sign-off's slack agrees with the flow's own extracted report (setup +34.3 ps and hold +8.1 ps at the
corners that bind) to within 14 ps.

These items of the layout and its configuration failed, and are mended for run 9:

============================ ================================================= ==========================================
Item                         Seen                                              Change
============================ ================================================= ==========================================
drc rule/V7.M7.EN.1          42 markers in 101 of 504 windows                  M7 stubs run 32 nm past their M8 strap
electrical port_buffers      ``rst_core_n`` meets an inverter and two flops    placement repair buffers any bare input
sdc input_delay/func         ``scan_in`` has no port budget                    a port entry of zero in the functional mode
structure                    137 constant outputs, 89 unread inputs            listed under ``[[allow]]`` by the interface
crossings other/*            entries that match no crossing                    the shift-mode reset and ``scan_in`` entries removed
record                       no row in ``runs/signoff.csv``                    ``make signoff`` runs with ``--record``
============================ ================================================= ==========================================

The bench failed four of its fifteen runs on the RTL of the work tree (the workload run ends with
"the block did not drain: 21 packets held"), so gatesim, coverage, mutants, power and drop analysis
could not run, and the bench printed neither intake figure that the goals ask for. The RTL and the
bench were being changed during the run, and none of this rests on the layout.

``crossings reset/rst_core_n`` failed: the raw reset reaches 3,124 register and clock-gate pins. The
scan bypass of the reset synchronizer (``scan_mode ? reset_in_n : stages[1]``) is synthesized into an
``OA222`` with the redundant term ``(~rst_core_n | stages[1])``, which the case analysis on
``scan_mode`` cannot block. The bypass needs a cell of its own behind a wrapper in the RTL.

Project checks
--------------

``make signoff`` runs the project's own checks after the sign-off command. Each was seen to fail on a
bad input before it was trusted:

================================= ==================================================== ===========================================
Check                             Bad input                                            Result
================================= ==================================================== ===========================================
scan shift (``make scan-shift``)  chain 0 given one flop fewer than its record         ``chain 0 at edge 2201 gives x``, exit 1
scan shift                        one SI pin rewired to another chain's net             ``chain 2 at edge 2202 gives x``, exit 1
reset unknowns (``reset-x``)      ``flt_ready``'s output buffer fed from an SRAM       ``controls x110...`` after reset, 50
                                  read bit                                             findings, exit 1
M7 tracks (floorplan check)       ``tests/cases/m7_crowded``: an M7 wire across the    61 of 1000 tracks free, every reserved
                                  die                                                  track covered, exit 1
================================= ==================================================== ===========================================

On the layout of run 6, both simulations passed: 2,202 flops in each of chains 0 to 6 and 79 in
chain 7 shifted a random pattern out unchanged but for the expected inversion, and no output was
unknown from the release of the resets on. On the layout of run 7, 1,094 of 2,679 M7 tracks were
free from edge to edge (40.8%), with all 893 reserved tracks obstructed and clear of metal.
