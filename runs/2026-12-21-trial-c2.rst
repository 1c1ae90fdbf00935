2026-12-21-trial-c2: the same RTL at C = 2, and the choice of C
===============================================================

The trial of 2026-12-21-trial-c4 was repeated with ``LANES = 2`` in a scratch copy of the design
package, with the same flow and floorplan script (the strip pairing follows the lane count).

============================ ============ ============
Figure                       C = 4        C = 2
============================ ============ ============
synthesized cells            103,559      87,069
placed cells                 111,565      94,953
distance from 82,000         29,565       12,953
func WNS at SS, placement    -18.1 ps     -34 ps
============================ ============ ============

Decision: C = 2, because its placed count is nearer 82,000, as the sizing rule asks. A line then takes
8,192 cycles, within the line-rate goal of 16,384 / C. The lane logic at C = 2 is 19,508 cells a lane
(trial synthesis of one lane) against 15,452 at C = 4, since each lane owns twelve collars instead of
six; the two rotators and phase generators per lane are the same.

TNS and hold were not recorded for this scratch run.
