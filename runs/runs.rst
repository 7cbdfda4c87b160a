==============
Stubcomp Runs
==============

The runs that decided something are listed below, newest last. Each has a
short record beside this table. Slack is at the slow corner (1.08 V, 125 C)
in ``func``, with 5% OCV and 250 ps setup uncertainty. Hold before the clock
tree is reported with ideal clocks and is not repaired at that stage.

===  ==========  =========================  ========  ========  =========  ========  ===  ============================
Run  Commit      Stage reached              WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC  Area
===  ==========  =========================  ========  ========  =========  ========  ===  ============================
01   edc9d76     synthesis, 2 to 8 tables   n/a       n/a       n/a        n/a       n/a  40,107 cells at 2 tables
02   d27a034     floorplan (grid)           n/a       n/a       n/a        n/a       n/a  grid failed, then built
03   edc9d76     detailed placement         +0.49     0.00      -0.35      n/a       n/a  45.5% of the L core
04   f61a1ab     detailed placement         +0.88     0.00      -0.34      n/a       n/a  45.4% of the L core
===  ==========  =========================  ========  ========  =========  ========  ===  ============================

Overflow and DRC are counted from global and detailed routing, which these
runs did not reach.
