.. =============================================================================
.. r11_first_route.rst     First pass through clock tree and routing
.. =============================================================================

===============================
r11 First pass to routing
===============================

1. Run
======

The placed database of r10 (RTL of commit 04897f7) was taken through the
stages after placement on 8 threads, stage by stage with ``make run-STAGE``,
with the flow of commits e1bd22d to 11b72bd. Timing is at SS for setup and at
FF for hold, with 5% derates, on placement-based parasitics up to the hold
passes and global-routing parasitics after them.

============================== ============ =========== ========== ===========
Stage                          core_clk WNS TNS         Failing    Area (um2)
============================== ============ =========== ========== ===========
Placement (r10, ideal clocks)  +0.2 ps      0           0          29,212
Clock trees (before repair)    -144.7 ps    -11.5 ns    -          -
Setup repair on the trees      -2.3 ps      -5.6 ps     3          29,578
After the five hold passes     -2.3 ps      -5.8 ps     4          -
Global route, no repair        -399.5 ps    -71.9 ns    1,165      -
Global route, repair_design    -244.9 ps    -27.8 ns    846        -
============================== ============ =========== ========== ===========

The last row comes from a separate session on the global-routed database
(``repair_design`` alone, not kept). The stage's own ``repair_timing`` was
stopped after 20 minutes without a report, so the routed database carries
no repair after global routing.

2. Clock trees
==============

The trees were built as trial C of r07. The mean arrival at the registers
is 346 ps for core_clk at SS (235 ps at FF), with ts_clk and ring_clk
balanced to 337 and 338 ps by 10 and 9 root buffers. The target of each SRAM
gate was 40 ps ahead of the registers' mean, less the gate's 25 ps. The ten
gates were hung on tree nets between 18 ps ahead of and 18 ps behind their
targets, and the two regfile read clocks 7 and 13 ps behind theirs.

3. Hold repair by cause
=======================

The passes added the buffers below, 4,976 in all (507.9 um2, 2.93% of
standard-cell area by the project's hold-buffer check on the database after
the passes).

======== ======= =====================================================
Pass     Cells   Worst hold at FF before the pass
======== ======= =====================================================
io       1,055   -21.1 ps on the ports' paths (698 endpoints)
macro    38      SRAM and regfile inputs
cross    95      -40.8 ps, core_clk and ts_clk (80 endpoints)
local    3,197   -56.5 ps within core_clk (2,506 endpoints)
scan     591     -46.6 ps in shift mode (569 endpoints)
======== ======= =====================================================

A first version ran the passes in one session with temporary hold
exceptions. After the io pass OpenSTA grew to 46 GB and was stopped by the
kernel, so each pass now runs in a session of its own. The local pass is
the largest because the core tree's spread leaves skew between neighbouring
registers.

4. Global route
===============

With the stock adjustment of 0.25 on every layer the router reported:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M4             1105960        402625           36.41%             8 /  1 / 20046
   M6              900242        338500           37.60%             6 /  1 / 8133
   Total          6539945       2258217           34.53%            20 / 13 / 33378

The overflow lay over the east half of the ring row and its channels, where
the bank obstructions reach M4 and M6 is the only horizontal layer. With M6
and M7 at 0.10 and ten congestion iterations it fell to 2,335 (1,660 on M6),
and routing went on with that congestion allowed.

The worst paths after global routing run from the write packer into the
bank write data pins (490 endpoints, -399.5 ps) and from the generator's
output into the same pins (95 endpoints):

.. code-block:: text

   -399.5  u_replay_ring  u_replay_ring  u_replay_ring.u_packer.byte_offset[0]$_SDFFE_PP0P_/QN -> u_replay_ring.u_ring_bank1.u_macro/wd_in[75]
   -335.3  u_frame_generator  u_replay_ring  u_frame_generator.out_data[34]$_DFF_P_/QN -> u_replay_ring.u_ring_bank3.u_macro/wd_in[34]

Their nets detour round the congested channels, and a weak cell drives
50 fF with a 643 ps slew on the worst one. The write data leaves the packer
unregistered and crosses the ring row to all eight banks, so the channels
carry about 2,000 write and read bits between four pairs of banks.

5. Detailed route
=================

Detailed routing started from the global route without repair, on 12
threads. Its first attempt stopped at once because ``-bottom_routing_layer``
is no longer accepted (the layers now come from ``set_routing_layers``). The
second read 1,344,355 guides, grew to 45 GB while it built its shape queries
(with the M5 straps at 2.7 um and the straps of M6 to M9 among them), and
ended its first iteration with:

.. code-block:: text

   Completing 100% with 39189 violations.
   [INFO DRT-0199]   Number of violations = 50215.

It reached 46 GB of the machine's 47 GB in the second iteration, where the
run was ended, so no final database, GDS or whole ``signoff run`` exists for
r11. The congestion that global routing left over the ring row is the first
cause to remove, and the router's memory must come down before the next
attempt.

6. What is left
===============

The bank write data needs input registers in the channel beside each bank
pair, as the plan's floorplan states, or wider channels, before the next
pass. Repair after global routing (design, then timing) and a hold repair
on routed parasitics follow. The clock tree's spread sets the local hold
buffers and most of the post-tree setup loss.
