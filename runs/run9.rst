Run 9: second whole sign-off
============================

Run 9 carried the changes of run 8's record and took 25 minutes of sign-off. Placement, routing,
LVS, equivalence with synthesis and with the RTL, slack, clocks, electrical limits, power and the
netlist simulations all passed::

   PASS  slack        39 of 39 items passed, 408 s
   PASS  electrical   13 of 13 items passed, 404 s
   PASS  gatesim      22 of 22 items passed, 900 s
   figures: synth_cells=50417 cell_area_um2=11393 wire_length_um=6.6101e+05 power_mw=90.794
            period_ns=0.909 setup_slack_ns=0.052936 hold_slack_ns=0.007164

The verdict was SIGNOFF FAIL. What failed, and what was done about it:

======================================= ======================================================== ==========================
Item                                    Seen                                                     Now
======================================= ======================================================== ==========================
ir drop/VDD, drop/VSS                   5.7 % and 9.0 %, median 17 and 21 mV, worst in the       open (pending)
                                        south-west corner beside the hold buffer
drc rule/V7.M7.EN.1                     22 markers, at stubs that end where their strap was      stubs run past the strap
                                        split, so the overhang was cut back                      whatever its pieces
sdc input_delay/func                    ``scan_in`` at [0, 0] ns is read as no budget            half the chain's period,
                                                                                                 as in the shift mode
structure listed                        6 names of the resume requests no longer constant        list follows the netlist
crossings reset/rst_core_n              3,894 pins reached through the reset bypass's OA222      open (RTL)
bench, coverage, goals                  the workload run and two intake figures                  open (bench)
======================================= ======================================================== ==========================

The drop is spread over the whole block (median 3 % at 0.7 V), so it comes from the grid between M9
and the rails rather than from the feed points: the M5 and M6 straps are sparse (10.8 and 21.6 um)
and each feed point serves 43 by 50 um. The next pass needs denser M5 and M6 straps over the logic,
and M8 and M9 at half their pitch.
