Power by class and by unit
==========================

``scripts/power_breakdown.py`` splits one level's sign-off power into
classes of cells and into units of the design. It measures only: the
sign-off power check judges the power, and the script compares nothing with
a target and has no pass or fail of its own.

What the script reads
---------------------

The script takes a level's sign-off power folder. From it, the script reads
the check's instance table ``instances.tsv``, which has one row per leaf
instance with ``internal_w``, ``switching_w``, ``leakage_w`` and
``total_w``, as the check's timer session wrote them from the routed layout,
its TT parasitics and the workload's activity. The script also reads the
check's Liberty views of the SRAM macros (``macro0.lib`` and the other
``macro*.lib`` files). Next to the power folder it reads the activity file
``../activity/activity.tcl`` and the layout's component count
(``../layout/final.def``, its ``COMPONENTS`` line), so the table must have
one row per component.

Each instance's internal and switching power goes into exactly one class.
The leakage of every instance is a class of its own:

* macro clock pins: for each SRAM macro (cells ``fakeram*``), the energy per
  transition of its Liberty ``pin(clk)`` (mean of the ``rise_power`` and
  ``fall_power`` values, in the library's energy unit, voltage_unit squared
  times capacitive_load_unit, here 1 V squared times 1 pF = 1 pJ), times the
  transitions per second of ``<instance>.clk`` in the activity file;
* macro data pins: the rest of each SRAM macro's internal and switching
  power;
* registers: flip-flops and latches (cells ``DFF*``, ``SDF*``, ``DHL*``,
  ``DLL*``, ``ASYNC_DFF*``; the tables hold ``SDFH*``, ``DFFHQN*`` and
  ``DFFASRHQN*``). The table gives one figure per instance, so a register's
  clock pin is not separated from its data pins and output;
* clock tree: buffers and inverters of the tree builder and the flow, by the
  instance's name after the last ``.``: it starts with ``clkbuf_``,
  ``clkinv_`` or ``clkload``, or it contains ``_clock_delay_``,
  ``clk_delay``, ``macro_delay`` or ``fab_clk_delay``. In release 1.1 these
  are the ``clkbuf_*`` cells of both levels (the macro clock buffers
  ``clkbuf_macro_*`` and ``clkbuf_macro_delay_*`` among them) and the top's
  ``fab_clk_delay_*`` and ``u_slice<n>_clock_delay_*`` buffers;
* clock gates: cells ``ICG*``;
* logic: everything else, including combinational cells, repair and port
  buffers, and tie cells; fillers, decaps and taps count at zero.

A unit is the first hierarchy level of the instance name. Under ``u_ccache``
and ``g_*``, where a level lies below it, the unit also includes the second
level. Bracketed indices are dropped and trailing digits become ``*``, so
``g_desc[0].u_desc_table`` counts under ``g_desc.u_desc_table`` and
``u_ccache.u_cbank0`` under ``u_ccache.u_cbank*``. Cells without a ``.`` form
the unit ``(top level)`` or ``(slice level)``. Synthesis names its
combinational cells without hierarchy (``_092615_``), and the flow names its
buffers the same way, so logic and clock tree fall almost entirely into that
unit. The other units hold registers, SRAM macros and clock gates.

The script exits with status 1 and a message when the table has a missing
or wrong header, a last row without its line end, a row with the wrong
number of fields, a number it cannot read, a total_w that is not the sum of
its row's three powers, or fewer or more rows than the layout has
components. It does the same when a folder or file is missing, when an SRAM
macro has no Liberty view, clock pin table or activity entry, and when the
classes do not add up to the table's total within 0.005 mW. Options:
``--level NAME`` labels the output (default: the name of the power folder's
parent), and ``--csv FILE`` writes the class table.

Release 1.1
-----------

The figures come from release 1.1's record run: ``make signoff
SIGNOFF_FLAGS=--record`` of commit 9d91abe (layouts of commit fbc5ae8, run
record ``release_1_1``). That run's sign-off power check ran at TT on the hit
workload (bench run ``test=workload``, mode func). RUN below stands for that
run's sign-off folder, the folder that holds its logs, as named by the
verdict lines in ``release_1_1``::

    python3 scripts/power_breakdown.py --level tmu_slice RUN/tmu_slice/power --csv /tmp/pb_slice.csv
    python3 scripts/power_breakdown.py --level tmu_top RUN/tmu_top/power --csv /tmp/pb_top.csv

Both ended with status 0 (slice 1.2 s, top 3.4 s). Each level has 12 SRAM
macros, and each macro's clock pin draws 1.345 pJ per transition at
2.80112 G transitions per second (tex_clk at 0.714 ns), that is, 3.7675 mW
per macro and 45.21 mW per level. The classes add up to the sum of total_w
to within 0.000001 mW at both levels.

The slice's classes, with shares of the table's total:

================  =========  =====  ======
Class             Instances     mW   Share
================  =========  =====  ======
macro clock pins         12  45.21   80.0%
macro data pins          12   0.57    1.0%
registers              9567   3.54    6.3%
clock tree              649   1.98    3.5%
clock gates              28   0.08    0.1%
logic                 98266   3.43    6.1%
leakage              108522   1.67    3.0%
total                108522  56.48  100.0%
================  =========  =====  ======

The top's classes:

================  =========  =====  ======
Class             Instances     mW   Share
================  =========  =====  ======
macro clock pins         12  45.21   50.9%
macro data pins          12   0.05    0.1%
registers             18181  25.78   29.0%
clock tree              872  10.98   12.4%
clock gates              36   0.07    0.1%
logic                230116   4.93    5.5%
leakage              249217   1.75    2.0%
total                249217  88.78  100.0%
================  =========  =====  ======

The slice's units, in mW (``--`` where a unit has no instance of the
class):

=====================  ======  ========  =========  =========  ====  =====  =====  =======  =====
Unit                    Cells  SRAM clk  SRAM data  Registers  Tree  Gates  Logic  Leakage  Total
=====================  ======  ========  =========  =========  ====  =====  =====  =======  =====
(slice level)          100151        --         --       1.80  1.98     --   3.43     0.10   7.30
g_fill                   2192        --         --       0.09    --     --     --     0.00   0.09
g_fill.u_gate               4        --         --         --    --   0.00     --     0.00   0.00
g_gather_texel            128        --         --       0.21    --     --     --     0.00   0.21
g_gather_texel.u_gate       4        --         --         --    --   0.02     --     0.00   0.02
g_lane\*.u_lane\*        2346        --         --       0.05    --   0.01     --     0.01   0.06
u_blk_input               548        --         --       0.06    --   0.00     --     0.00   0.07
u_dq\*                      8     30.14       0.54         --    --     --     --     1.03  31.71
u_dtag\*                    4     15.07       0.03         --    --     --     --     0.52  15.61
u_filter                  351        --         --       0.52    --   0.02     --     0.01   0.54
u_fp_skid                 435        --         --       0.76    --     --     --     0.00   0.76
u_gather_gate               1        --         --         --    --   0.01     --     0.00   0.01
u_lane\*                 2346        --         --       0.05    --   0.01     --     0.01   0.06
u_lookup_gate               1        --         --         --    --   0.01     --     0.00   0.01
u_reset_sync                3        --         --       0.00    --     --   0.00     0.00   0.00
total                  108522     45.21       0.57       3.54  1.98   0.08   3.43     1.67  56.48
=====================  ======  ========  =========  =========  ====  =====  =====  =======  =====


The top's units, in mW:

=====================  ======  ========  =========  =========  =====  =====  =====  =======  =====
Unit                    Cells  SRAM clk  SRAM data  Registers   Tree  Gates  Logic  Leakage  Total
=====================  ======  ========  =========  =========  =====  =====  =====  =======  =====
(top level)            230966        --         --       0.00  10.98     --   4.93     0.18  16.09
g_desc.u_desc_table      7232        --         --      12.26     --     --     --     0.00  12.26
g_lane.u_lane_queue      3492        --         --       5.96     --     --     --     0.00   5.96
u_apb_regs                123        --         --       0.21     --     --     --     0.00   0.21
u_apb_reset_sync            3        --         --       0.00     --     --   0.00     0.00   0.00
u_apb_slave                82        --         --       0.01     --     --     --     0.00   0.01
u_ccache                    1        --         --       0.00     --     --     --     0.00   0.00
u_ccache.u_axi_master     503        --         --       0.23     --   0.00     --     0.00   0.23
u_ccache.u_cbank\*       3072     45.21       0.05       2.49     --   0.03   0.00     1.55  49.33
u_ccache.u_fab_phase        2        --         --       0.01     --     --     --     0.00   0.01
u_ccache.u_fill           200        --         --       0.07     --   0.00     --     0.00   0.07
u_fab_reset_sync            3        --         --       0.00     --     --   0.00     0.00   0.00
u_inval_ctrl               16        --         --       0.03     --     --     --     0.00   0.03
u_north_bypass              2        --         --         --     --     --   0.00     0.00   0.00
u_remap\*                2068        --         --       1.81     --   0.04     --     0.00   1.85
u_req_stage               463        --         --       0.97     --     --     --     0.00   0.98
u_rsp_join                983        --         --       1.75     --     --     --     0.00   1.75
u_south_bypass              2        --         --         --     --     --   0.00     0.00   0.00
u_tex_reset_sync            4        --         --       0.00     --     --   0.00     0.00   0.00
total                  249217     45.21       0.05      25.78  10.98   0.07   4.93     1.75  88.78
=====================  ======  ========  =========  =========  =====  =====  =====  =======  =====

The table at the top lists the four ``tmu_slice`` instances with 0 W in
every column. The script counts them under logic and leakage, and says so in
its output.

The check's own figures
-----------------------

The check's ``power_mw`` adds two figures that are not in the instance
table. First, it adds ``power.macro_mw`` for each SRAM macro:
``[power]`` in ``signoff/tmu_slice.limits.toml`` and
``signoff/tmu_top.limits.toml`` of commit 9d91abe gives 3.0 mW for
``fakeram_256x64`` and 1.5 mW for ``fakeram7_64x28`` and
``fakeram7_256x32``, so 8 x 3.0 + 4 x 1.5 = 30.0 mW at each level. Second,
at the top, each ``tmu_slice`` instance counts with its own sign-off run's
86.48 mW (the check's note: "each tmu_slice counts with the 86.48 mW of its
own run"). The top's ``power_mw`` therefore counts the four slices at the
slice's sign-off figure. The top's instance table holds only the top's own
instances. The two top figures are 464.69 mW (``power_mw``) and 88.78 mW
(the script's total for the top's own instances):

=========================================  ==========  ==========
Figure (mW)                                tmu_slice   tmu_top
=========================================  ==========  ==========
script's total (sum of total_w)            56.48       88.78
power.macro_mw, 12 SRAM macros             30.00       30.00
tmu_slice instances at their own run       --          4 x 86.48
                                                       = 345.91
sum                                        86.48       464.69
check's ``power_mw`` (report.json)         86.48       464.69
=========================================  ==========  ==========

The check's ``internal_power_mw``, ``switching_power_mw`` and
``leakage_power_mw`` equal the table's column sums (slice 50.71, 4.09,
1.67; top 75.99, 11.04, 1.75). Its ``clock_power_mw``,
``sequential_power_mw`` and ``combinational_power_mw`` count the whole
total_w of each instance, leakage included. An ``awk`` sum of total_w over
the script's clock tree and clock gates, over its registers, and over its
logic gives the same figures to six decimals: slice 2.061349, 3.575705 and
3.518586 mW; top 11.063245, 25.801721 and 5.103629 mW.

The clock tree and clock gate classes were also compared with the cells
whose output carries a clock, which the check's ``clocks.log`` lists as
``GROUP clock``. An ``awk`` comparison of the two sets found 677 cells at
the slice (649 clock tree and 28 clock gates) and 908 at the top (872 and
36). It found no cell chosen by name alone and no cell chosen by clock
alone.

Failing inputs
--------------

Four bad inputs were prepared: a copy of the top's table cut at 200,000
bytes (``head -c 200000``), a copy cut at a line end (``head -n 1000``), a
folder without the activity file, and a folder that does not exist. Each of
the first three lies under ``/tmp/power_breakdown_demo/<case>/power``, with
links to the run's macro views and, except for ``noactivity``, its
``activity`` and ``layout`` folders::

    head -c 200000 RUN/tmu_top/power/instances.tsv > /tmp/power_breakdown_demo/cut/power/instances.tsv
    head -n 1000 RUN/tmu_top/power/instances.tsv > /tmp/power_breakdown_demo/lines/power/instances.tsv

The commands and their output lines follow. Each run ended with status 1::

    $ python3 scripts/power_breakdown.py --level tmu_top /tmp/power_breakdown_demo/cut/power
    power_breakdown: /tmp/power_breakdown_demo/cut/power/instances.tsv: the last row (line 3786) has no line end, so the table is truncated: 'FILLER_109_4239\tFILLER_ASAP7_75t_R\t0.'
    exit 1
    $ python3 scripts/power_breakdown.py --level tmu_top /tmp/power_breakdown_demo/noactivity/power
    power_breakdown: activity file /tmp/power_breakdown_demo/noactivity/activity/activity.tcl does not exist
    exit 1
    $ python3 scripts/power_breakdown.py --level tmu_top /tmp/power_breakdown_demo/lines/power
    power_breakdown: /tmp/power_breakdown_demo/lines/power/instances.tsv has 999 instances, the layout /tmp/power_breakdown_demo/lines/layout/final.def 249217: the table is truncated
    exit 1
    $ python3 scripts/power_breakdown.py --level tmu_top /tmp/power_breakdown_demo/missing/power
    power_breakdown: power folder /tmp/power_breakdown_demo/missing/power does not exist
    exit 1

Release 1.2
-----------

The script read release 1.2's sign-off power folders (clean-checkout
``make signoff SIGNOFF_FLAGS=--record`` of commit 4e24741, run record
``release_1_2``) and ended with status 0 at both levels. The classes
against release 1.1, in mW:

================  =========  =========  =========  =========
Class             Slice 1.1  Slice 1.2  Top 1.1    Top 1.2
================  =========  =========  =========  =========
macro clock pins  45.21      10.32      45.21      0.89
macro data pins   0.57       0.39       0.05       0.02
registers         3.54       3.52       25.78      7.98
clock tree        1.98       1.85       10.98      6.46
clock gates       0.08       0.08       0.07       0.19
logic             3.43       3.25       4.93       4.18
leakage           1.67       1.67       1.75       1.80
total             56.48      21.07      88.78      21.53
================  =========  =========  =========  =========

The slice's twelve macros now draw 0.60 to 0.99 mW each at their clock
pins, at 0.45 to 0.74 G transitions per second, where every one drew
3.77 mW at 2.80 G. The top's units that moved most are listed below, in mW
of each unit's total.

======================  =========  =========
Unit                    Top 1.1    Top 1.2
======================  =========  =========
u_ccache.u_cbank\*      49.33      5.01
g_desc.u_desc_table     12.26      0.38
g_lane.u_lane_queue     5.96       0.98
u_rsp_join              1.75       0.97
(top level)             16.09      10.87
======================  =========  =========
