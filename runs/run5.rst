Run 5: shorts between the hold-buffer halves
============================================

Detailed routing of run 5 ended with 12 violations, three at each of the four hold-buffer pairs, all
on M4 where the low macro's top edge met the high macro's bottom edge::

   violation type: Short
     srcs: net:_015946_ net:VSS
     bbox = (20.3520, 86.2080) - (20.3770, 86.2320) on Layer M4
   [WARNING DRT-9910] 12 violations are left after 6 rounds; this layout does not close.

The low macro's topmost signal pin is reached on M4 at its very edge, and with the halves abutted the
wire runs into the high macro's bottom supply pin. Extraction then refused the layout
(``RCX-0577``, 4 faults) and the final report stopped.

The halves of each pair now stand 0.96 um apart (20 M4 tracks). The pair is 168.96 um tall, and the
floorplan check allows up to 2 um between the halves.

============================ ======== ========
Figure                       Run 5    Run 6
============================ ======== ========
detailed route violations    12       0
final report                 stopped  written
============================ ======== ========
