##############################
R01 Lane count from synthesis
##############################

The whole RTL was synthesized at the slow corner for LANES = 3, 4, 5 and 6,
side by side (``make sweep``), on the RTL of commit cfed71e with LANES set
from the command line. The specification fixes LANES at the permitted value
whose cell count lies nearest 30,000.

The table gives the totals of ``units.rpt`` for each lane count.

=====  ======  ==========  ==================
LANES  Cells   Flip-flops  ACS lane, each
=====  ======  ==========  ==================
3      58,418  7,429       about 7,000 / 601
4      62,396  8,030       7,075 / 601
5      77,585  8,631       7,540 / 601
6      84,330  9,232       7,561 / 601
=====  ======  ==========  ==================

Every lane count misses the planned size by a factor of two or more. The
units against their planned sizes, at three lanes:

================  ========  =======
Unit              Cells     Planned
================  ========  =======
ACS lane, each    6,966     3,500
Lag products      6,601     3,500
Traceback         8,091     2,500
Estimator         4,220     4,000
Registers         4,247     3,000
Intake            2,356     1,500
Scheduler         4,001     1,000
================  ========  =======

A lane holds six 12 x 8 rotation multiply-adds (22% of its area), 601
flip-flops (33%) and the eight ACS cells (16%). The traceback had sixteen
16 x 8 multipliers in its first form (12,289 cells); one dot product a cycle
per path halved them before this run. The lag unit's three complex 10 x 10
multipliers and its prompt buffer take most of its area.

LANES = 3 was chosen. Its stage B takes 108 cycles, and the sustained
workload measured 137.94 cycles per update, 413.8 against the bound of 640.
Five and six lanes also miss their stage budgets (96 and 74 cycles) with the
fixed-period crossbar. The cell-count goal of the project stays open in
``signoff/pending``.
