=====================
dethead design review
=====================

The plan was reviewed against the requirements by working concrete cases through it and by
recomputing its budgets. Findings R1 to R10 came from that review. A second review of the resets, the
BIST start and the frame parameters gave S1 to S5. R11 and R12 came from the sixth run's slack report
and the reset change that followed it, and R13 from the ``rtl`` check of the seventh and eighth runs.
Each finding was fixed in the plan, and the table gives the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 160-pixel row is 320 words but a row slot was one 256-word macro. Pixel 128 of a row
       overwrites pixel 0, and the 2,970 level-0 locations in columns 0 to 32 read wrong pixels.
     - high
     - The four macros form one circular buffer of 512 pixels. A write waits with ``s_axis_tready``
       low until its slot is no longer read, and reads take the port first.
     - bench ``fullwidth``
   * - R2
     - 64 candidates with no overlap and the output ready need 2,016 reads and 64 writes on the single
       port of K, 2,080 cycles against the goal of 2,048 before any pipeline fill.
     - high
     - The newest boxes wait in a register window and are compared there, counted only if their
       candidate is kept. Boxes enter K in free port cycles. The pass is D(D-1)/2 + L with L at
       most D/2.
     - bench ``nms_worst``, NMS_CYCLES against D^2/2
   * - R3
     - Bank 0 is full of entries at 57,600, a later candidate A at 57,600 goes to bank 1, then a
       candidate at 65,025 evicts the last entry of bank 0 behind A although it arrived first. NMS
       then keeps a different box from a stable sort.
     - high
     - A moving entry carries a bit that tells a new candidate, placed below equal scores, from an
       evicted entry, placed above them, so the list equals a stable sort.
     - bench ``ties``, many equal scores across banks with a full list
   * - R4
     - Classes 2 and 7 of one location pass with the same box. A per-class NMS sends both, and up to
       16 copies of one box can leave a location.
     - medium
     - Each candidate is compared with all kept boxes, whatever their class.
     - bench ``frame``, several classes passing at one location
   * - R5
     - With a start toggle, TRST after a BIST clears the TAP side of the toggle and the core starts a
       run in mid-frame that overwrites the weights. A core reset alone does the same from the core
       side.
     - high
     - Four-phase request and acknowledge, each through a ``sync_2ff``. The core starts only on a
       request while its acknowledge is low.
     - bench ``resets`` and ``tap``, TRST alone and core reset alone after a BIST with frames running
   * - R6
     - The synchronized reset reaches the ready flop two edges after the pin falls. Two input beats
       are accepted and lost, ``m_axis_tvalid`` stays high as long, and a weight write is accepted for
       a core that loses it.
     - medium
     - Each handshake output passes a ``reset_gate`` cell driven by the synchronized reset of its own
       domain (R11), so no handshake completes on the edge at which the logic behind the port clears.
       A handshake before the domain enters reset completes normally. S1 later limited the AXI4-Lite
       gates to the configuration reset.
     - bench ``resets``, each reset asserted in mid-transfer, no handshake while the domain is in
       reset
   * - R7
     - The tester drives TMS 0, 1, 1, 0, 0 right after the TRST release. A synchronized release holds
       the TAP two edges longer, the IR keeps IDCODE and the MBIST_CTRL scan starts nothing.
     - medium
     - The TAP flops take ``trst_n`` directly as asynchronous reset. Test-Logic-Reset with TMS high is
       its own next state.
     - bench ``tap``, an access from the first ``tck`` edge after the release
   * - R8
     - A 10 um channel between two weight macros gives their 512 output registers 128 of its 173 rows
       and the BIST muxes 48 more, before any hold cell.
     - medium
     - The output registers stand in a strip beside ``rd_out`` at the edge of the MAC band. The
       channel keeps the muxes, collars and hold cells and is at least 12 um wide. The line-buffer
       macros stand MX and R180 so that ``rd_out`` faces the band.
     - trial placement record in ``runs/`` with the density and congestion of the channels
   * - R9
     - 943 - 28 - 47 - 28 = 840 ps leaves out the SDFHx1 clock to QN of 91 to 118 ps at SS, so a
       stage cut to 840 ps misses by about 110 ps.
     - medium
     - The stage budget is about 720 ps of logic and wire. The score broadcast, the weight mux and the
       line-buffer read are pipelined to it.
     - trial placement record in ``runs/``, placed slow-corner WNS within 47 ps with scan, clock gates
       and OCV
   * - R10
     - Two offset 50 um bump arrays put VDD and VSS 35.4 um apart, closer than the bump pitch, and give
       each rail twice the bumps that can stand there.
     - medium
     - One 50 um grid with VDD and VSS as a checkerboard, about 12 mA a bump, and a mesh sized for it.
     - signoff ``ir`` with the power sources at the checkerboard bumps
   * - S1
     - A core reset alone also gated the AXI4-Lite outputs. A B or R response of a configuration side
       that was not in reset was lost, and the master waited for it forever.
     - high
     - The AXI4-Lite outputs are gated by the configuration reset only. WEIGHT_CMD returns SLVERR
       while CORE_RESET reads 1, and a commit still pending then ends with SLVERR, which is held
       until BREADY.
     - bench ``resets`` and ``axil``
   * - S2
     - A core reset during the BIST handshake clears the acknowledge while the TAP request is still
       high. The core starts a second run after the release and overwrites the reloaded weights.
     - high
     - A run starts only after the request has been seen low since the reset ended. A request still
       high after the reset is acknowledged at once as aborted.
     - bench ``resets`` and ``tap``, core reset in each phase of the handshake
   * - S3
     - After a core reset in mid-frame the source sends the rest of its frame, and the block takes the
       next beat as the start of a new frame, so all pixels after it are misaligned.
     - high
     - After a core reset or a marker error the block discards beats up to the next level-0 start
       beat. The trailer of the aborted frame and the next trailer flag the loss.
     - bench ``resets`` and ``stream``
   * - S4
     - A configuration reset in mid-frame returns the level sizes and thresholds to their defaults,
       and the running frame changes its level sizes halfway through the stream.
     - high
     - Each unit copies the frame parameters at the start of the frame and uses only the copies.
     - bench ``resets`` and ``axil``, configuration reset and register writes in mid-frame
   * - S5
     - With all five levels at 160 x 90 a frame can have 1,152,000 candidates. A 19-bit arrival number
       wraps, and equal scores then leave the list out of arrival order.
     - medium
     - The list stores no arrival number. Its tie rule (the new or evicted bit of R3) holds no count
       and cannot wrap.
     - bench ``ties`` and ``workload``, against the stable sort of the reference model
   * - R11
     - The raw ``cfg_rst_n`` reached the five AXI4-Lite ready and valid outputs through the AND2 of
       ``u_gate_s_axil_*``. With the output delay of half the configuration period and the 943 ps
       bound on reset pins, these pin-to-port paths missed setup by 65.1 ps at SS in the sixth run,
       in func and mbist modes. The raw pin also opened the ports two edges before ``cfg_regs`` left
       its synchronized reset, and the two stream gates took the raw ``core_rst_n`` in the same way.
     - high
     - Every ``u_gate_*`` takes the synchronized reset of its port's domain, so its paths start at
       flops, and a port opens only once its logic has left reset.
     - signoff ``slack`` output_setup in func and mbist, bench ``resets``
   * - R12
     - ``reset_sync`` asserted through the asynchronous set and reset pins of its flops, but every
       flop behind it uses the reset synchronously. A pin falling just before an edge cleared some
       flops of a domain on that edge and not others, for example in the middle of a weight commit.
       ``cfg_regs`` also sampled the core reset in three flop groups (its ``sync_2ff``, the response
       code of a commit and the frame events), which could disagree in a cycle.
     - high
     - Both synchronizers take the pin at D and use no asynchronous set or reset, so each domain
       enters and leaves reset on one timed edge. ``cfg_regs`` takes every decision on the core's
       reset from the output flop of its ``sync_2ff``, and the frame toggles pass two flops before
       their compare to stay behind it.
     - bench ``resets``, core and configuration reset in each core cycle of a weight commit,
       signoff ``crossings`` with scheme reset, ``make xcheck``
   * - R13
     - ``box_decode`` kept the low bits of the frame sizes and box centres in registers, although they
       are 0 in every reachable state (sizes are multiples of 8, centres multiples of 4). The equivalence
       engine of the ``rtl`` check could not decide 13 of these bits and left them to random cycles,
       and in the runs that read the RTL optimised it reported 34 registers fed by them as differing.
       The ``rtl`` verdict on one block thus depended on the reading that a run took.
     - medium
     - The registers leave out the always-zero bits, and the full-width values are wires with zeros
       appended. The outputs are unchanged.
     - signoff ``rtl`` and ``bench``, ``make xcheck``

The review also recomputed the figures below and found them sound: 19,220 locations and 7.27 million
cycles a frame, the 384-word weight map with its bias words, the 21-cycle accumulator interval, the
rank latency of 6 cycles at 64 entries, 128 payload slots against 96 entries and those in flight,
2,560 cycles of March C- on a 256-word macro, the macro fit at 38% of the core, the pin counts of each
edge and the IR limit of 2.4% at the power of the workload itself.

First ECO on release 1.0
========================

The plan of release 1.1, which takes the reset state of the handshake gates from registers beside
them, was reviewed by reading it against the requirements, the design specification and the records
of release 1.0, with attention to limits, errors and mode changes. E1 to E5 came from that review.
Each fix is in the design specification or in the ECO's scripts, and the first ECO's record gives
the figures of the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - No route of a few changed nets with every other net held has finished on this block. The
       seventh run's route of 4 changed nets with 85,492 held took 1 h 43 min and 42 GB for its
       first pass, ended it with 1,525 markers, most against held shapes, and was stopped. The sixth
       run's trial routed 963 nets clean and then lost the held wires when it wrote them back. This
       change touches more nets: those from the second stage to the copies, the gates' reset inputs,
       the bypass inputs and the clock leaves that gain a sink. A marker against a held shape pulls an
       untouched net into the next round.
     - high
     - A trial route of the change's nets on 1.0's database comes first, with the ordinary
       incremental route (``global_route -start_incremental`` and ``-end_incremental``, then
       ``detailed_route`` on the routed block). If it does not finish cleanly, the fallback is a
       detailed route from 1.0's kept guides with placement, pins and outline frozen. The target for
       nets rerouted is set from what the trial measures. Two incremental trials did not end, with
       about 1,500 markers left pass after pass whose cause was not found, so the ECO routes every signal
       net again from the kept guides (2 h 54 min on eight threads, no marker left). 27,419 nets
       came out with other wires than 1.0's, against 33 that the change touches, and the goal on nets
       rerouted holds the stage to that figure.
     - trial routes and the route of the whole block in the first ECO's record, and the frozen check's
       figures for cells added, moved and removed and for nets rerouted
   * - E2
     - A copy built like the synchronizer, a DFFASRHQNx1 (91.6 and 85.4 ps clock to QN at SS against
       82.1 and 80.4 ps for SDFHx1) with its scan-mode bypass behind it in an AO22 (about 37 ps
       against 16 ps for the handshake branch's inverter), makes the copy's path 25 to 30 ps longer
       than the handshake register's with no skew. The model takes the later path, so the 10 ps
       target would be missed.
     - medium
     - The cells from a copy to its gate match the handshake branch: a plain flop of the same drive
       on the handshake register's clock net, and an inverter beside the branch's inverter. The scan-mode
       bypass is taken at the copy's D input.
     - ``make handoff-compare`` on 1.1's views with the derates out of both (first ECO's record,
       Model comparison): through models written as for 1.0 the handshake outputs differ at hold by
       21.1 to 23.9 ps at SS, the spread of every registered output, against 95.0 to 149.7 ps
   * - E3
     - The ECO's plan gave the models' hold error as 177 ps at FF. The ninth run gives 176.5 ps
       (``m_axis_tvalid``) and 174.6 ps (``s_axil_wready``) at SS and 97.8 ps (``s_axil_wready``) at
       FF. Its late paths' start points were not read, so the cause rests on the seventh run's
       reading.
     - low
     - The figures are stated by corner. The start points of the ninth run's late paths are read
       before the change relies on them. They were read on the ninth run's block with the derates
       out: every late path starts at the second stage of its domain's ``reset_sync`` and every
       early path at the port's own register (hand-off views record, Release 1.0 without the
       derates).
     - the model comparison before and after, ``make handoff-compare`` on 1.1's views with the
       derates out of both (first ECO's record, Model comparison)
   * - E4
     - The third stage might seem to call for longer minimum reset lengths. The specification counts
       each step from the synchronized reset, and the stage delays both of its edges by one, so an
       N-cycle pulse still gives at least N - 1 cycles of reset. Raising the lengths would add a
       needless rule for the SoC's reset controller.
     - low
     - The entry and exit latencies move by one edge, and the minimum lengths stay 7 core and 3
       configuration cycles.
     - bench ``resets`` at the minimum lengths on the patched RTL, 14 of 14 items in release 1.1's
       sign-off
   * - E5
     - With a third stage in ``u_cfg_regs.u_core_reset_sync`` as well, ``core_running`` would fall
       one configuration edge after the done toggle, which passes two flops, reaches its compare. A
       toggle change in that window sets FRAME_DONE and ``irq``, which the interface specification
       keeps over a core reset.
     - low
     - Only the two ``reset_sync`` wrappers of the top get the third stage. The root takes every sink
       of the old reset net, and the view in ``cfg_regs`` stays a two-flop ``sync_2ff`` fed by it.
     - bench ``resets``, core reset alone with a frame done pending, FRAME_DONE, FRAME_ERROR and
       ``irq`` compared, in release 1.1's sign-off

The review also worked through these cases and found no fault: agreement of the copies and the domain
at every pin edge and under metastability, each reset alone and the first access after the release,
an AXI4-Lite access that needs the core during a core reset, the BIST start through the TAP, the new
single-cycle paths at SS and their hold at FF, the crossings, equivalence with cloned registers, and
the scan chains with the copies off them.
