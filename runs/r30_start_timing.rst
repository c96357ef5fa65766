.. =============================================================================
.. r30_start_timing.rst     NAK pipeline mends and frame start timing
.. =============================================================================

================================================
r30 and r31: NAK pipeline and frame start timing
================================================

1. Runs
=======

Both runs use the flow of ``1e7d123`` (setup margin of 50 ps at placement
and the tree stage, ``runs/r29_setup_margin.rst``) on 8 threads, from
synthesis.

r30 ran the RTL of ``d5f87b3``. It mends the three faults of the NAK
pipeline that the review of ``doc/design_review.rst`` (section 6) found,
N1 to N3, and moves the window and ring room checks of the frame start
into registers loaded one cycle ahead, with the ring packer's restore one
cycle after the commit. r31 ran the RTL of ``41a340f``, which adds a
registered credit check ahead of the frame start and takes the NAK hint's
compares off the descriptor read address.

2. r30
======

The running replay now holds up to eight descriptors in each of its four
contexts, so the retry controller grew from 14,390 to 22,228 cells and the
design from 109,921 to 117,281. The ring room change took the free-space
compare off the start, and the frame start stayed the worst path through
the credit compare:

.. code-block:: text

   u_frame_generator.record[36] -> ... MAJx2, MAJx2, MAJx2, AO21x1, AO21x1
   (available >= credit_need) -> AO222x2 -> ... OAI21x1 (credit_room, start)
   -> ... AO32x2, AO32x2, AND2x4 -> u_frame_generator.record_class_hot[5]/D
   -15.5 ps at placement (ideal clocks), -47.8 ps on 45 endpoints after the
   tree stage

On its first global route r30 read -150.9 ps on 386 endpoints (-11.59 ns)
at SS and -28.8 ps (68) of hold at FF. The run was stopped during the
repair, because the credit check and the descriptor read address (4.6 ps
at placement, 28 stages from ``u_rx_decoder.nak_hint_seq``) were being
mended in the RTL.

3. r31
======

The credit check is a register loaded one cycle ahead that counts the
charges that the available credit does not yet hold (spec 4.3), and the
bank, grant and row of the cycle-2 descriptor read come from flip-flops and
the hint's own value, with its compare only at the macro enable (spec 8.1).
The figures at SS against r28 and r30 are listed below.

==================================== ============= ============= =============
Figure                               r28           r30           r31
==================================== ============= ============= =============
Cells after synthesis                109,921       117,281       117,166
Setup after placement                -0.6 ps (2)   -15.5 ps (3)  +26.7 ps
Setup after the tree stage           -3.1 ps (1)   -47.8 ps (45) +50.1 ps
Setup after the hold passes          -             -47.8 ps (45) +34.0 ps
Hold cells, io pass                  906           720           907
Hold cells, macro pass               48            50            35
Hold cells, cross pass               5             20            33
Hold cells, scan pass                1,672         1,664         1,632
Hold cells, local pass               6             8             9
Design area after placement          30,561 um2    30,917 um2    30,864 um2
==================================== ============= ============= =============

On its first global route r31 read -119.3 ps on 470 endpoints (-28.82 ns)
at SS and -44.5 ps (102) of hold at FF. The worst paths run from the
commit (``u_rx_decoder.ctl_valid``) into the generator's restore of the
frame record (123 endpoints) and from ``u_tx_arbiter.storm_left`` to the
enables of the tx clock gates (196 endpoints). The repair on global-route
parasitics then met setup at SS (worst slack 0.0 ps, one endpoint at the
limit, no TNS), the first run of the block to do so at this stage, at a
design area of 31,785 um2 (60%, the repair's utilization limit). Hold
read -44.5 ps on 97 endpoints at FF and -23.6 ps on 5 at SS, which the
passes after routing repair, and 18 pins were over the slew limit at SS
(worst 551.5 ps against 320 ps). The first route overflowed by 298.

r32 ran the RTL of ``ad6d3c3`` (r31 without the descriptor address change,
section 4) and read +15.9 ps of setup at SS after placement, +24.1 ps after
the tree stage and after the hold passes, whose five passes added 887, 47,
11, 1,689 and 10 cells. Its worst path runs from
``u_rx_decoder.nak_hint_seq`` into the retry controller's free read
(``free_issue``), and the path into the descriptor address had 48.3 ps.
Its first global route overflowed by 268 and read -141.7 ps on 375
endpoints (-17.71 ns) at SS, led by ``u_tx_arbiter.middle`` into the
enables of the tx clock gates (181 endpoints), and -61.2 ps (105) of hold
at FF. After the repair on global-route parasitics setup at SS read
-35.6 ps on 3 endpoints (-0.049 ns), at a design area of 31,871 um2:

.. code-block:: text

   -35.6  u_tx_arbiter.middle$_SDFFE_PP0P_/QN -> u_stats_counters.inc_held[266]$_SDFF_PP0_/D
   -13.6  u_rx_decoder.nak_hint_seq[4]$_DFF_P_/QN -> u_retry_controller.free_issue[11]$_SDFFE_PP0P_/D
     0.0  u_tx_arbiter.tx_data[6]$_DFF_P_/QN -> scan_lockup_15_0/D

Hold then read -68.7 ps on 104 endpoints at FF, -52.9 ps on 8 at SS and
-14.5 ps on 20 ring_clk endpoints at FF, all left to the passes after
routing, and 28 pins were over the slew limit at SS (worst 533.0 ps at a
scan enable trunk buffer). Detailed routing of r32 started from this
database.

4. What did not run
===================

The descriptor read address change of r31 was taken back after the merge
(``ad6d3c3``), because with it a NAK of the window's end still took its
bank for a cycle with the read cancelled, and twelve such NAKs in a row left
7 idle cycles inside a replay (``nak_stress``). r32 runs the RTL without it.
The path from ``u_rx_decoder.nak_hint_seq`` into the descriptor address is
therefore open again, at 4.6 ps at placement in r30. Neither run has been
routed in detail, and neither has a sign-off, hold-buffer table or views.
