fill_bound: the metal fill's effect on timing
=============================================

Sign-off extracts the routed database with the kit's nominal rules and scales the
capacitance by 1.12 and 0.88 for the slow and fast corners. The metal fill is on no
net, and sign-off's extractor does not see it: the filled and unfilled layouts
extract to the same picofarad. ``make fill-bound`` therefore bounds the fill's
effect in a scratch copy of the final database, in which every fill shape becomes a
box of a VSS special wire, the pessimistic case. Both copies are extracted as
sign-off does it and timed one corner and mode a session, and sign-off's slack less
the largest loss at any endpoint must stay at or above zero.

The first bound (``fill_bound_r1``, on a layout with the first fill rules) showed that the effect is
real and that grounding reads it: sign-off's extractor gave +8.6% of wire
capacitance from grounded fill and +0.000% from the same fill on no net. A grounded
box of shape ``FILLWIRE`` and one of shape ``NONE`` gave the same total. The flow's
own extractor counts fill on no net, +5.2% on that layout.

Run ``signoff_r19`` on layout ``flow_r27``, the layout of release 1.1:

======================  ==========  ==========  =========
wire capacitance (pF)   nominal     slow        fast
======================  ==========  ==========  =========
no fill, or fill        497.7       557.5       438.0
fill grounded           547.3       613.0       481.6
change                  +9.96%      +9.96%      +9.96%
======================  ==========  ==========  =========

Grounded a layer at a time, the fill adds 0.53% (Metal1), 2.11% (Metal2), 1.90%
(Metal3), 2.93% (Metal4) and 2.94% (Metal5). The 71 matcher nets routed on Metal5
gain 6.1%.

====================  ==========  ===============  =============  ===========
check                 sign-off    worst, grounded  largest loss   margin left
====================  ==========  ===============  =============  ===========
setup, slow, func     +0.977 ns   +0.914 ns        0.598 ns       +0.379 ns
setup, slow, shift    +0.955 ns   +0.619 ns        0.648 ns       +0.307 ns
hold, fast, func      +0.064 ns   +0.079 ns        0.019 ns       +0.045 ns
hold, fast, shift     +0.057 ns   +0.056 ns        0.019 ns       +0.038 ns
====================  ==========  ===============  =============  ===========

The largest loss is that of any one endpoint, and the margin left is sign-off's
slack less it.

The largest setup loss is on port 3's scheduler (``periodic_room``) in ``func`` and
on port 2's segment count enable in ``shift``, and the largest hold loss on the
matcher's ``ssplit_pending``. The matcher's worst setup paths over Metal5, from
``pserve_select`` to the periodic tables' ``answer`` registers, lose 0.04 to 0.16 ns
and keep at least +1.21 ns. Sign-off holds with the bound taken off, so the stage
margins were not changed for fill.

``make fill-bound-bad`` shows the summary failing (exit 1) on a sign-off report whose
slacks are below the loss, and stopping (exit 2) on one without figures.

The bound is pessimistic: grounded fill takes the whole coupling to ground, and the
largest loss of any endpoint is charged to the worst slack. It was not taken further,
and fill on no net was not extracted by any other tool.

Releases 1.4 to 1.6
-------------------

On release 1.4's layout ``flow_r38`` the bound failed by 0.036 ns (``signoff_r27``). Its
worst-losing endpoint, ``g_port[2].u_tt_port.u_xact.segment_count[6]``, was traced again on the
same DEF rebuilt at commit eef8f54, timed from sign-off's extraction at the slow corner
in ``func``. Two nets on the path, both long and driven by small cells, take most of the
loss:

===================================  =====================  ==============  ==========
net driver                           filled, fF             grounded, fF    stage delay
===================================  =====================  ==============  ==========
``sg13g2_nand2_2`` (5 loads)         107                    146             +0.169 ns
``sg13g2_and2_1`` (2 loads)          74                     126             +0.261 ns
===================================  =====================  ==============  ==========

With the slower edges that follow, the path lost 0.990 ns from the launch to the
endpoint, of which the clock's own latency gave back 0.061 ns. Over the whole block
the grounded fill adds 9.6% of wire capacitance on ``flow_r40``, but not evenly: of the
nets over 20 fF the median gains 6.4% and the top tenth over 22%, and the 25 that gain
most gain 12 to 62%, 40 to 90 fF each. The two nets above gained 36% and 70%. The repairs judge such nets without the fill, and leave a small driver
on them while the path has slack.

Both layouts of release 1.5's RTL hold every bound. On ``flow_r41`` (``signoff_r29``)
the largest setup loss is 0.506 ns, at ``g_port[3]``'s periodic table, against a worst slack
of +0.937 ns, and +0.432 ns is left. On ``flow_r43`` (``signoff_r31``), the layout of
the release, it is 0.604 ns, at ``g_port[3].u_tt_port.req_done``, against +0.684 ns, and +0.080 ns
is left; the grounded fill adds 9.3% of wire capacitance there, and up to 84% on a
single net of over 20 fF.

The first layout of release 1.6's RTL, ``flow_r46`` (``signoff_r34``), failed the bound
on ``shift`` hold at the fast corner, +0.0161 - 0.0206 = -0.0045 ns, because the flow
repaired hold under the ``func`` constraints only. That failure led to the ECO's
``shift`` hold repair of commit b4135c8. ``flow_r47`` (``signoff_r35``) is the same
layout up to the ECO, and holds every bound::

  func   slow  setup  +0.9530 - 0.7422 = +0.2108  holds
  func   fast  hold   +0.0851 - 0.0206 = +0.0645  holds
  shift  slow  setup  +1.3064 - 0.7422 = +0.5642  holds
  shift  fast  hold   +0.0851 - 0.0206 = +0.0645  holds

The largest setup loss is 0.742 ns in both modes, at
``g_port[3].u_tt_port.u_xact.total_count[3]``, which leaves +0.211 ns of the +0.953 ns
of ``func`` setup. The largest hold loss, 0.021 ns at
``g_port[1].u_tt_port.u_periodic.per_head_index[1]``, now meets +0.085 ns of hold in
both modes. The grounded fill adds 9.6% of wire capacitance. Compared net by net in
sign-off's extraction of the filled and the grounded copy, the nets over 20 fF gain
6.3% at the median and up to 91% (``clknet_leaf_826_clk_core``, 20 to 39 fF).

The flow still puts no bound on fill-coupled nets, so the margin depends on where
placement puts the long nets of each layout.
