flow_r32 to flow_r35: the RTL of release 1.3
============================================

Release 1.3 mends six faults of release 1.2's RTL (run record *RTL changes after the
first synthesis*, Release 1.3). Synthesis counts 38,119 logic cells and 8,357 flops,
against 37,387 and 8,352 for release 1.2, so the mends were laid out from synthesis
rather than on the spare cells. Every layout below was built from synthesis with 6
threads, in about 6.5 minutes to the filled GDS.

Layouts
-------

``flow_r32`` was built with release 1.2's flow and margins, and judged those margins
(below). ``flow_r33`` was built with the margins derived again from ``flow_r32``. The
wider clock-tree margin made the repair after the tree act on 4 endpoints, after which
the repair sized the whole block once, so ``flow_r33`` differs from ``flow_r32`` from
the tree on. Its sign-off run ``signoff_r23`` passed the sign-off command and failed
two of the project's own steps:

::

  FAIL  1 logic cells farther than 150 um from a group, the worst 151.9 um
  FILL BOUND FAIL: setup func slow below 0 with grounded fill

The far cell was the output buffer of ``ds_lowspeed[0]``. The ports' buffers are
inserted after the spare plan and kept out of the engines' fenced regions, so this one
stood just west of ``engine0``, where global placement had put no cell and the plan had
pruned the lattice group. ``flow_r34`` took the signal pins into the plan and came out
with the same DEF as ``flow_r33``, because the buffer stands 40 um from its pin. The
plan now also reaches the border of every fenced region, which adds one group, and
``flow_r35`` is the layout of release 1.3.

The fill bound of ``flow_r33`` failed by 0.084 ns. One endpoint, the total count of
port 3's lane (``g_port[3].u_tt_port.u_xact.total_count[1]``), lost 0.989 ns of setup
with the fill grounded, against a worst slack of +0.905 ns, while the worst slack with
the fill grounded was +0.826 ns. On ``flow_r35`` the same endpoint loses 0.819 ns and
the bound holds with 0.030 ns to spare (the method is in the run record
*fill_bound: the metal fill's effect on timing*).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``flow_r32``
     - ``flow_r33``
     - ``flow_r35``
   * - setup slow, placement (ns)
     - +0.040
     - +0.040
     - -0.005
   * - setup slow, after the tree (ns)
     - +1.060
     - +1.060
     - +1.071
   * - setup slow, global route (ns)
     - +0.305
     - +0.691
     - +0.761
   * - setup slow, routed before the ECO (ns)
     - +0.734
     - +0.878
     - +0.875
   * - hold fast, routed (ns)
     - +0.045
     - +0.035
     - +0.069
   * - ``shift`` setup slow after the tree, global route, ECO (ns)
     - +2.884, +2.005, +2.053
     - +2.770, +2.061, +2.065
     - +2.968, +2.400, +2.369
   * - spare groups, cells
     - 78, 736
     - 78, 736
     - 79, 744
   * - spare reach (um)
     - not run
     - 151.9
     - 139.1

The ECO found nothing to repair on any of them, and the router left no DRC or antenna
violation. The worst routed path of ``flow_r32`` ran from port 2's periodic table to
the complete-split matcher (``g_bank[1].answer[0]`` to ``u_csplit_matcher.sending``),
which the mend of late entries lengthened. At placement the worst path is the
matcher's read address after a complete-split token (``token_port`` to
``read_addr``), at -0.005 ns on ``flow_r35`` under ideal clocks. No repair acts at
placement, and after the tree the same path had over 1 ns to spare.

Stage margins
-------------

``make margin-check RUN=flow_r32`` judged release 1.2's margins unchanged, on the first
layout outside their basis:

==============  ==========  =======  ================
stage           predicted   margin   loss before ECO
==============  ==========  =======  ================
synthesis       -0.727      0.050    -1.461
placement       +0.040      0.100    -0.694
clock tree      +1.060      0.150    +0.326, over
global route    +0.305      0.050    -0.429
==============  ==========  =======  ================

After the tree the worst path was an SRAM read, while the routed block's worst was the
answer path above, whose long nets the tree's wire estimate reads short. The margins
were then derived again with ``flow_r32`` in the basis (clock tree 0.350 ns). On
``flow_r33`` and ``flow_r35``, both outside that basis, the clock tree lost 0.182 ns
and 0.196 ns, and no other stage lost anything.
