============================
dethead design specification
============================

Design
======

dethead is the detection-head decoder of a camera NPU. It receives the 64-channel INT8 output of the
head tower for up to five pyramid levels of a frame, one level after another, and computes a shared
3x3 prediction convolution with 21 outputs at each location. The scores of each location are ranked
across all levels in a sorted candidate list. After the last level the boxes of the listed candidates
are decoded and passed through greedy non-maximum suppression (NMS), and the surviving detections are
sent on the output stream followed by one trailer beat.

The block is one flat ASAP7 design named ``dethead``. It is closed at 1.06 GHz at the SS corner
(0.63 V, 100 C) and holds about 50,000 placed instances and 13 SRAM macros. The parameter
``LIST_DEPTH`` (48, 64, 80 or 96) sets the size of the candidate list. It was planned at 64 and is
fixed at 48, the depth that brings the placed instance count nearest 50,000. Trial synthesis gave
68,049 cells at 48 and 70,349 at 64, so every depth is above the planned size (see the trial synthesis
record in runs/).
In this document D stands for ``LIST_DEPTH``. The ports, stream formats, registers and TAP are given
in the dethead interface specification.

This specification describes release 1.2.

Data flow
---------

Data flows from the stream input on the west edge to the stream output on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - module
     - function
   * - stream input
     - ``axis_in``
     - accepts 128-bit beats, checks the markers, discards beats while idle, starts frames
   * - line buffer
     - ``line_buffer``
     - four 256x256 macros used as one circular buffer of 512 pixels
   * - sequencer
     - ``conv_seq``
     - location, tap, half and output counters, border masks and stalls
   * - weight store
     - ``weight_store``
     - six 64x256 macros with 378 weight words and the bias words, and the commit of configuration writes
   * - MAC array
     - ``mac_array``
     - 32 INT8 lanes, a pipelined adder tree and 21 accumulators
   * - scoring
     - ``score_unit``
     - logit quantizer, sigmoid table, class times centerness, threshold compare
   * - candidate list
     - ``cand_list``, ``cand_bank``
     - sorted list of D entries in banks of 16 with a free list of payload slots
   * - payload store
     - ``payload_store``
     - two 128x64 macros with the distances and location of each listed candidate
   * - decode and NMS
     - ``box_decode``, ``nms_unit``
     - box decoder, IoU pipeline, register window and one 128x64 macro of kept boxes
   * - stream output
     - ``axis_out``
     - detection beats and the frame trailer
   * - configuration
     - ``cfg_regs``
     - AXI4-Lite slave and registers on ``cfg_clk``
   * - memory BIST
     - ``mbist_ctrl``, ``mbist_collar``
     - March C- on all 13 macros at speed with PRBS backgrounds
   * - test access
     - ``jtag_tap``
     - IEEE 1149.1 TAP on ``tck``
   * - resets
     - ``reset_sync``, ``reset_copy``, ``reset_gate``
     - a synchronizer for each reset pin, copies of its last stage for the handshake gates, and the
       gates on the ready and valid outputs

A frame begins when the level-0 start beat is accepted. The sequencer then computes the locations of
all levels in raster order, one location every 378 cycles, as soon as the line buffer holds the
pixels that the location reads (in a level's last row, once the whole level is written). The scoring stage turns the 21 results of each location into up to 16
candidates, which enter the candidate list one per cycle. Once the last location has drained through
scoring and the list, the NMS pass walks the list in rank order and sends one detection beat for each
kept candidate. The trailer beat closes the frame, and the next frame can start after the trailer has
been accepted.

Units
=====

Stream input
------------

The stream input takes four 128-bit beats per pixel and writes each pair of beats into the line
buffer as one 256-bit word, which holds half a pixel. A skid buffer lets ``s_axis_tready`` come from
a flop and decouples it from the line-buffer write. The beat layout and the marker rules are given
in the interface specification.

While no frame is in progress, ``s_axis_tready`` is high only when ``CTRL.ENABLE`` is 1, the
previous trailer has been accepted and no BIST lock is set. The ready flop falls at the edge after the
lock rises, so a beat can still be accepted at that edge. An accepted beat that is not a level-0
start beat is discarded, and the discard is reported in bit 33 of the next trailer. An accepted
level-0 start beat always starts its frame, even when the BIST lock has risen by then, and the BIST
run then waits for that frame's trailer.

In a frame the unit checks each beat against the level sizes of the frame. A marker error aborts the
frame. The erroneous beat and the few beats already accepted behind it are discarded with the aborted
frame and do not set bit 33 of the next trailer. The pipeline is then flushed and no detection is
sent. The trailer carries bit 32 and a count of 0.

When a frame starts, each unit latches the frame parameters from the configuration wires on
``frame_start`` and uses only those copies until the trailer. The copied parameters are ``LEVELS``,
``LEVEL_SIZE0`` to ``LEVEL_SIZE4``, ``SCORE_THRESHOLD``, ``IOU_THRESHOLD``, ``SHIFT`` and
``BOX_SCALE0`` to ``BOX_SCALE4``. A register write or a configuration reset during a frame therefore
changes only later frames.

Line buffer
-----------

The four ``sram_256x256`` macros LB0 to LB3 form one circular buffer of 1,024 words of 256 bits,
which holds 512 pixels. Pixel n of a level, with ``n = y*W + x`` counted from 0 at the start of each
level, is held in slot p = n mod 512. Half h of the pixel (channels 32h to 32h+31) is word 2p + h,
which is in macro (2p + h) / 256 at address (2p + h) mod 256. Beats 0 and 1 of a pixel form half 0 and
beats 2 and 3 form half 1, with the earlier beat in the low 128 bits.

Each macro has a single port shared by the stream writes and the sequencer reads. A read always takes
the port first and the write waits one cycle. A pixel write to slot p waits while the slot still holds
a pixel that the current location or a later location of the same level reads. This rule holds the
writer back with ``s_axis_tready`` and is the only way the input is paced by the array. Pixels of a
new level overwrite slots of the previous level under the same rule.

Sequencer and schedule
----------------------

The sequencer visits the locations (x, y) of level l in raster order, levels in order. A location
takes 378 cycles. In cycle c = 0 to 377 of a location the array reads weight word c, and the word
selects the tap, the half and the output::

    t = c / 42            tap, t = 3*dy + dx with dy, dx in 0..2
    h = (c / 21) mod 2    half, channels 32h .. 32h+31
    o = c mod 21          output

Tap t reads pixel (y + dy - 1, x + dx - 1). A tap outside the level reads zeros. The activation word of
(t, h) is read from the line buffer once every 21 cycles and held while the 21 outputs use it.

.. list-table:: Weight macro use within a location
   :header-rows: 1

   * - cycles
     - words read
     - macro
   * - 0 to 63
     - 0 to 63
     - W0
   * - 64 to 127
     - 64 to 127
     - W1
   * - 128 to 191
     - 128 to 191
     - W2
   * - 192 to 255
     - 192 to 255
     - W3
   * - 256 to 319
     - 256 to 319
     - W4
   * - 320 to 377
     - 320 to 377
     - W5
   * - 0 to 20
     - bias words 378 to 380
     - W5

The array stalls only between locations, until all in-level pixels that the next location reads have
been written. A location of a level's last row waits until the whole level has been written, so in a
level of one row no location starts before its last pixel. In a level of two or more rows this costs
nothing, because the last location of the row before already reads the last pixel. A location
therefore waits at most for the stream, and the sustained rate is exactly 378 cycles per location when
the stream keeps up.

Weight store
------------

The six ``sram_64x256`` macros W0 to W5 hold 384 words. Word w is in macro w / 64 at address w mod 64.
Word ``w = (2t + h)*21 + o``, for w = 0 to 377, holds the 32 signed INT8 weights of tap t, half h and
output o. Lane j (bits 8j+7 to 8j) is the weight of channel 32h + j.

The bias of output o is a signed 24-bit value in bits ``32*(o mod 8) + 23`` to ``32*(o mod 8)`` of word
378 + o/8. Bits 31 to 24 of each 32-bit lane and the words 381 to 383 are stored but not used. The bias
words are read from W5 (address w - 320) in cycles 0 to 20 of a location, while W5 is otherwise idle.
The bias of output o is added at the first write of accumulator o in the location.

A configuration write commits one staged 256-bit word. ``cfg_regs`` raises ``wgt_req`` as a level with
``wgt_addr`` and ``wgt_data`` stable. The weight store waits for a cycle in which the array does not
read the target macro, writes the word, and holds ``wgt_ack`` high until ``wgt_req`` falls. The
configuration side drops ``wgt_req`` when it sees ``wgt_ack``. The weight store registers the data,
the address and the target macro at the edge at which it decides to write, and the macro writes them
in the next cycle, so a configuration reset that clears the staging registers or ``wgt_req`` at that
edge leaves either the old word or the new one. The longest wait is the busy stretch of W5, which is
read for words 320 to 377 of one location and the bias words of the next, 79 cycles in a row.

MAC array
---------

Each cycle the array multiplies the 32 activation lanes by the 32 weight lanes of the current word,
adds the 32 products in a pipelined adder tree and adds the sum into accumulator o::

    acc[o] = bias[o] + sum over t, h, j of act[t][32h + j] * weight[(2t + h)*21 + o][j]

The sum is exact as a 26-bit signed number and cannot overflow. Each accumulator is written once
every 21 cycles, so the adder tree and accumulate path can be up to 20 stages deep with no forwarding.
The accumulators sit behind clock gates. The 21 results of a location leave on ``res_value`` with
``res_index`` = o for o = 0 to 20 in 21 consecutive cycles.

Scoring
-------

The scoring stage takes the 21 results of a location while the array accumulates the next location.
For o = 0 to 16 it quantizes the logit and looks up the sigmoid, and it multiplies each class by the
centerness::

    q[o]     = sat8(acc[o] >>> CLS_SHIFT)                 o = 0..16
    SIG(q)   = floor(255 / (1 + exp(-q / 16)) + 0.5)      q = -128..127
    score[c] = SIG(q[c]) * SIG(q[16])                     c = 0..15, 16-bit unsigned
    d[k]     = clamp(acc[17 + k] >>> BOX_SHIFT, 0, 65535)  k = 0..3 (left, top, right, bottom)

The shift is arithmetic and rounds toward minus infinity, and sat8 clamps to -128 to 127. SIG is the
256-entry table ``rtl/sigmoid_table``, generated from the formula above. The square root of the
product is left out because it does not change the ranking.

Class c is a candidate when score[c] >= ``SCORE_THRESHOLD``. The candidates of a location enter the
list in class order, one per cycle.

Candidate list
--------------

The list keeps D entries in descending order of score, and equal scores in the order in which the
candidates entered. The list therefore equals a stable sort of the candidates of the frame by
descending score, cut to D. Comparing the score alone is not enough, because an entry evicted from one
bank can tie with a later candidate that already sits in the next bank.

No arrival number is stored. Each entry that moves to the next bank carries one bit that tells a new
candidate from an evicted entry. A new candidate entered after every entry of the list, so it is placed
below all entries of equal score. An evicted entry ranked above every entry of the next bank, so it is
placed above all entries of equal score there. The compare is 16 bits wide, and the order cannot
overflow at any level size.

The entries are held in D/16 banks of 16. Bank b holds ranks 16b to 16b+15. In one cycle a bank
compares the incoming key against its 16 keys, inserts it, shifts the lower entries down and passes
the evicted last entry, or the incoming entry itself when it ranks below all 16, to the next bank.
A new candidate can enter bank 0 in each cycle. An entry holds its key and a 7-bit payload slot.
A slot is taken from a free list of 128 at insertion, and the slot of an entry that falls off the last
bank goes back to the free list. The list is cleared at the start of a frame and carries over from
level to level.

The rank latency is measured for each candidate from the cycle it leaves the threshold compare to the
last cycle in which it, or an entry that it displaced, moves between banks, plus one. ``RANK_CYCLES``
reports the largest value over the candidates of the last frame. The goal is D/16 + 2 cycles at most.

.. list-table:: Rank latency goal
   :header-rows: 1

   * - D
     - 48
     - 64
     - 80
     - 96
   * - cycles
     - 5
     - 6
     - 7
     - 8

Payload store
-------------

The two ``sram_128x64`` macros P0 and P1 are written at the slot of a candidate when it enters the list.

.. list-table::
   :header-rows: 1

   * - macro
     - bits
     - field
   * - P0
     - 15:0, 31:16, 47:32, 63:48
     - d0, d1, d2, d3
   * - P1
     - 15:0
     - score
   * - P1
     - 19:16
     - class
   * - P1
     - 22:20
     - level
   * - P1
     - 30:23
     - location x
   * - P1
     - 37:31
     - location y
   * - P1
     - 63:38
     - 0

Decode and NMS
--------------

The NMS pass starts once the last location of the frame has drained through scoring and the list. It walks
the n valid entries in rank order i = 0 to n-1, reads the payload at the slot of each entry and decodes the
box. W0 and H0 are the level-0 size of the frame, and all arithmetic is exact on integers until the
clamp::

    s      = 8 << level
    cx     = x*s + s/2
    cy     = y*s + s/2
    FW     = 8*W0
    FH     = 8*H0
    dist_k = (d_k * BOX_SCALE[level]) >> 8      16 x 16 unsigned product, k = 0..3
    x1     = clamp(cx - dist_0, 0, FW)
    y1     = clamp(cy - dist_1, 0, FH)
    x2     = clamp(cx + dist_2, 0, FW)
    y2     = clamp(cy + dist_3, 0, FH)

The candidate is compared with all kept boxes B, whatever their class::

    iw    = max(0, min(x2, B.x2) - max(x1, B.x1))
    ih    = max(0, min(y2, B.y2) - max(y1, B.y1))
    inter = iw * ih
    area  = (x2 - x1) * (y2 - y1)
    union = area + B.area - inter

The candidate is suppressed when ``256*inter > IOU_THRESHOLD*union`` for at least one kept box.
Otherwise it is kept, its detection beat is sent and its box joins the kept boxes. The pass is greedy
in rank order and its result equals this sequential definition. Note that a box of zero area
is never suppressed and suppresses nothing.

The kept boxes live in the single-port ``sram_128x64`` K and in a register window. Writing each kept
box into K would take a port cycle from the reads, and a pass of D unsuppressed entries would need
D(D+1)/2 port cycles, which is above D^2/2 at every depth. Candidate i is therefore compared with one
earlier kept box per cycle. Most of these boxes come from K, and the newest come from the window. The
window holds the boxes whose verdicts may still be open in the IoU pipeline and those not
yet written to K. A compare against a window entry counts only if that entry's candidate is kept. A
box moves from the window into K in a cycle in which the port does not read, and each compare
against the window leaves the port free for one cycle, so the writes cost no read cycles.

With nothing suppressed and the output always ready, candidate i needs i compare cycles, one for each
earlier candidate, and candidate 0 is kept at once. The compares take 0 + 1 + ... + (D-1) = D(D-1)/2
cycles. The pass adds L cycles of fill and drain: the list and payload reads and the decode before the
first compare, and the IoU arithmetic and the verdict after the last one. The worst pass is::

    NMS_CYCLES = D(D-1)/2 + L

``NMS_CYCLES`` counts from the first cycle of the pass to the cycle in which the last verdict is
known, plus one. Output back-pressure stalls the pass and the stalled cycles count. The goal is
D^2/2 cycles at most in the worst case, which leaves L at most D/2.

.. list-table:: NMS pass length
   :header-rows: 1

   * - D
     - D(D-1)/2
     - goal D^2/2
     - largest L
   * - 48
     - 1,128
     - 1,152
     - 24
   * - 64
     - 2,016
     - 2,048
     - 32
   * - 80
     - 3,160
     - 3,200
     - 40
   * - 96
     - 4,560
     - 4,608
     - 48

The design keeps L below 32, and at depth 48 at most 24.

Output beats
------------

The stream output sends one 128-bit detection beat per kept candidate, in rank order, as the verdicts
arrive, and then one trailer beat with ``m_axis_tlast`` set. A frame with no detection still ends with
its trailer. ``s_axis_tready`` stays low from the frame's last input beat until the trailer has been
accepted, so the scoring of the next frame cannot meet a running NMS pass.

Unit latencies
--------------

The bounds are binding. The last column gives the latency of the RTL as built, from the unit
benches and the top-level bench at D = 48.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - unit
     - path
     - bound
     - as built
   * - SRAM wrappers
     - read in cycle N to ``rdata``
     - after the edge that ends cycle N+1
     - 2 cycles
   * - ``axis_in``, ``conv_seq``
     - ``frame_start`` to the first location
     - none
     - about 4 (W0 + 2) + 2 cycles
   * - ``conv_seq``
     - location
     - 378 cycles
     - 378 cycles
   * - ``mac_array``
     - last weight step of output o (step 357 + o) to its ``res_valid``
     - 20 cycles at most
     - 9 cycles
   * - ``score_unit``
     - ``res_valid`` of output 20 to the threshold compare of class c
     - none
     - 7 + c cycles
   * - ``cand_list``
     - threshold compare to settled rank
     - D/16 + 2 cycles
     - D/16 + 1 cycles (4 at D = 48)
   * - ``nms_unit``
     - fill and drain L of the NMS pass
     - below 32, at most 24 at D = 48
     - 21 cycles
   * - ``weight_store``
     - ``wgt_req`` to ``wgt_ack``
     - 79 cycles of wait at most
     - longest wait seen 65 cycles, ``wgt_ack`` 2 cycles after the write
   * - ``reset_sync``
     - pin to the root of the domain's reset tree
     - three edges
     - not yet measured
   * - ``reset_copy``
     - pin to the gate's reset input
     - the edge of the root
     - not yet measured
   * - ``sync_2ff``
     - input to output
     - two edges
     - two edges
   * - ``mbist_ctrl``
     - start to acknowledge
     - 2,560 cycles of March C-
     - TAP reset to last status bit 11,310 core cycles

Memories
========

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - words x bits
     - size (um)
     - BIST index
     - use
   * - fakeram7_256x256
     - LB0 to LB3
     - 256 x 256
     - 33.25 x 84.0
     - 0 to 3
     - line buffer, 128 pixels per macro
   * - fakeram7_64x256
     - W0 to W5
     - 64 x 256
     - 33.25 x 46.8
     - 4 to 9
     - weights (words 0 to 377) and biases (378 to 380)
   * - fakeram7_128x64
     - P0, P1
     - 128 x 64
     - 16.72 x 21.6
     - 10, 11
     - candidate payload
   * - fakeram7_128x64
     - K
     - 128 x 64
     - 16.72 x 21.6
     - 12
     - kept boxes

Each macro sits behind its wrapper (``sram_256x256``, ``sram_64x256``, ``sram_128x64``), which holds
the BIST port mux and a register on the macro output next to the macro. A read in cycle N gives
``rdata`` after the edge that ends cycle N+1, and ``rdata`` holds until the next read's data arrives.
A write completes in its cycle. When ``bist_in[0]`` is 1 the BIST port drives the macro and the
functional ``ce`` is ignored. The macro timing views are typical only, so they carry a 10% derate and
any figure that rests on them is an estimate. The macro clock pins hang on the register clock tree.

Clocking
========

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
     - relation
   * - ``core_clk``
     - 943 ps (1.06 GHz)
     - datapath, list, NMS, ``mbist_ctrl``, all macros
     - main clock
   * - ``cfg_clk``
     - 1,886 ps
     - ``cfg_regs``
     - core clock divided by two in the SoC, rising edges aligned with every other core edge at the pins
   * - ``tck``
     - 20 ns
     - ``jtag_tap``
     - asynchronous to both

The core and configuration clocks are related and are timed as synchronous. The paths between them are
single-cycle paths of 943 ps. A configuration value that the core reads is stable for at least two
core cycles, and a core value that the configuration side reads is a level held for at least two core
cycles. The core sends no one-cycle pulse to the configuration side, which is why the frame
events cross as toggles (``frame_done_toggle``, ``frame_error_toggle``).

Between ``tck`` and the core only the BIST request and acknowledge cross, each through a ``sync_2ff``
in the receiving domain. The seed and mask are stable while the request is high, and the results and
the aborted flag are stable while the acknowledge is high. The scan mode bit is static and is set
before the test clocks start. Each crossing and asynchronous input is bounded by
``set_max_delay -ignore_clock_latency`` of at most 0.943 ns.

Each clock has its own tree of BUFx12 cells, and its wires are estimated on M5, where the tree is
routed. The macro clock pins are held out of the tree builder, which would give them a tree of their
own. Each then gets a BUFx12 of its own beside its clock pin, fed from the leaf net of the same
clock whose buffer stands nearest. The SRAM clock pins sit at the macros' outer corners, up to about
100 um from the nearest leaf buffer, and a direct leaf wire of that length gave about 160 ps of delay
and 365 ps of slew at the fast corner. The configuration tree has far fewer sinks than the core
tree, so delay buffers at the ``cfg_clk`` root bring its mean arrival at the registers close to the
core's, and the crossing keeps nearly its full core period.

The trees of the final database are measured by an own check (``make clock-tree``), in one OpenSTA
session for each corner on the sign-off extraction and without the OCV derates. It reports the latency
of every register and SRAM clock pin for each clock, with the minimum, maximum, mean and skew of each
group. It passes when every register and SRAM clock pin is reached by a propagated clock and every
driver on the clock paths carries extracted wires. The specification sets no limit on the figures.

.. list-table:: Clock arrival in the sixth run, in ps
   :header-rows: 1

   * - clock, sinks
     - SS min to max
     - SS mean
     - SS skew
     - FF mean
     - FF skew
   * - ``core_clk``, 12,090 registers
     - 353 to 456
     - 390
     - 103
     - 232
     - 63
   * - ``core_clk``, 13 SRAMs
     - 313 to 484
     - 409
     - 171
     - 250
     - 99
   * - ``cfg_clk``, 604 registers
     - 411 to 492
     - 420
     - 81
     - 243
     - 20
   * - ``tck``, 390 registers
     - 116 to 239
     - 210
     - 123
     - 121
     - 64

The configuration tree's mean arrival sits 30 ps after the core's at SS, 19 ps at TT and 11 ps at FF.
The tree builder divides the core tree into a clock-gate level and a register level, and the nearest
leaf of an SRAM can belong to either. An SRAM fed from a clock-gate leaf arrives up to 77 ps before the
registers' mean at SS, and one fed from a register leaf up to 95 ps after it. The length of the feed
adds little: 68 to 74 ps for the line-buffer SRAMs at about 100 um, against 42 to 58 ps for the others.
Left on the tree, the SRAM pins would be reached on the builder's macro tree with the clock gates,
which is not balanced to the registers.

Resets
======

Each clock has its own reset pin. ``core_rst_n`` and ``cfg_rst_n`` each pass through a ``reset_sync``
in their domain, a chain of three flops with the pin at the D input of the first. The third stage
(``u_third``) is the root of the domain's reset tree. Both edges of the reset are sampled, so every
flop of a domain enters and leaves reset on the same timed edge. The core and configuration flops
that need a reset use the synchronized reset synchronously, because the ASAP7 scan flops have no
asynchronous reset. Datapath flops that need no reset have none. The synchronizer flops are
DFFASRHQNx1 cells with their set and reset inputs tied high, which the scan swap leaves alone. They
have only a QN output, so the third stage samples the inverted second stage to keep the pin's
polarity. In scan mode the synchronizer is bypassed and its output follows the pin.

A synchronized reset falls just after a clock edge, and the flops clear at the next edge. Counted
from the pin's change to the edge after which the synchronized reset changes, the fall and the rise
each take 3 edges of the domain's clock, or 4 when the first edge misses the pin.

The TAP flops are not scanned and take ``trst_n`` directly as their asynchronous reset. A synchronized
release would hold the TAP in Test-Logic-Reset for two more ``tck`` edges and lose the first TMS
values that IEEE 1149.1 lets a tester drive after the release. With TMS high, Test-Logic-Reset is its
own next state, so an asynchronous release is safe.

Handshake gates
---------------

A ready or valid flop that is high when its domain enters reset would let a handshake complete on
the next edge while the logic behind it resets. Each handshake output therefore passes a
``reset_gate`` cell (``u_gate_*``), which ANDs the handshake register with the reset state of its own
domain: ``s_axis_tready`` and ``m_axis_tvalid`` take the core's, and the AXI4-Lite ready and valid
outputs the configuration side's. A port works as usual until its domain enters reset, and shows
ready and valid low from then until its logic raises them again after the release. The gates sit on
ordinary register-to-port paths, and no path runs from a reset pin to an output outside scan mode.

Each group of gates takes the reset state from its own copy of the third stage, a ``reset_copy``
on the clock net of the group's handshake register.

.. list-table::
   :header-rows: 1

   * - copy
     - clock
     - gates
   * - ``u_core_reset_west``
     - ``core_clk``
     - ``s_axis_tready``
   * - ``u_core_reset_east``
     - ``core_clk``
     - ``m_axis_tvalid``
   * - ``u_cfg_reset_north``
     - ``cfg_clk``
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_rvalid``
   * - ``u_cfg_reset_bvalid``
     - ``cfg_clk``
     - ``s_axil_bvalid``, whose register stands apart from the other AXI4-Lite registers

A copy is a plain DFFHQNx1 flop followed by an inverter. Its D input is the settled value, taken by a
second scan-mode mux on the second stage: the second stage's output, or the pin in scan mode. The
third stage and the copies sample the same value on the same edge, so every gate and its domain
agree on every edge. They sample the second stage rather than the first, because a metastable first
stage could otherwise resolve differently in different flops. The first stage still drives only the
second. The paths from the second stage to the third stage and to the copies are ordinary
single-cycle paths.

In scan mode the pin is the synchronous reset of every flop of its domain, and each copy takes the
pin at its D input, so a gate follows the pin one edge after its domain. The pin is then a
synchronous input, which a capture pattern may toggle, and it is timed for setup and hold like
``scan_en``.

The copies are there for the timing models. ``write_timing_model`` writes one clock-to-output arc per
edge, taken from the late path, and a top uses that arc for hold as well. A gate fed from the root of
the reset tree would start its late path at the synchronizer and run it through the buffer tree of
the reset net, which reaches every flop of the domain, while its early path starts at the handshake
register beside the port, so the model would overstate the hold slack of the output. Each copy is
therefore a flop of the handshake register's drive on the same clock net, followed by an inverter like
the handshake branch's. Both inputs of a gate then start at a register of the same clock and pass the
same kind of cells. The placer and the repairs place and size these cells, so the match holds only
as far as the layout keeps them together. The target is the setup and hold slack of every port
through the models within 10 ps of flat timing at SS and FF, with the derates left out of both. The
reset pins are apart, because their bound counts no clock latency while the models keep it inside
their arcs.

Core reset in the configuration domain
--------------------------------------

``cfg_regs`` sees the core's reset through its own ``sync_2ff`` on ``cfg_clk``, fed by the root of the
core's reset tree, and every decision on the core's state (``STATUS.CORE_RESET``, the WEIGHT_CMD
refusal, and the end and the response code of a commit) takes that one output flop.

The frame events take a delayed copy of the core's reset instead, so that the flip of a trailer
accepted as the core enters reset still reaches the configuration side. The frame toggles in
``axis_out`` clear on ``toggle_rst_n``, the core's synchronized reset delayed by four flops on
``core_clk``, so they clear four core edges after the rest of the domain. ``cfg_regs`` takes
``toggle_rst_n`` through a second ``sync_2ff`` (``u_toggle_reset_sync``) and takes no frame event
while its output is low. The toggles pass two configuration flops before their compare, the same
depth, so the flip of a trailer accepted at the edge at which the core enters reset reaches the
compare four core edges before the mask, and the flip of the clear reaches it only while the mask
holds (section Minimum reset lengths).

Effect of each reset
--------------------

.. list-table::
   :header-rows: 1
   :widths: 13 29 29 29

   * - reset
     - core domain
     - configuration domain
     - TAP domain
   * - ``core_rst_n``
     - The frame in progress is lost with no trailer, the frame number restarts at 0 and the block is
       idle after the release. The macros keep their contents. ``BIST_LOCK`` is cleared. A BIST run
       in progress stops, and the macros it has written must be loaded again.
     - The registers keep their values, ``FRAME_DONE``, ``FRAME_ERROR`` and ``irq`` included.
       ``STATUS.CORE_RESET`` reads 1 and the core-side status registers read their reset values. A
       ``WEIGHT_CMD`` write, or a commit pending when the reset asserts, ends with SLVERR.
     - ``MBIST_STATUS`` keeps the results of a completed run. A request that is still high after the
       release is acknowledged at once with aborted set and its macro fields 0, and no BIST runs.
   * - ``cfg_rst_n``
     - A frame in progress completes with its copied parameters. ``ENABLE`` is 0 after the reset, so
       no new frame starts until it is set. A weight commit in progress is written whole or not at
       all.
     - The registers return to their reset values, ``irq`` falls and the outstanding AXI4-Lite
       transfers are dropped.
     - No effect.
   * - ``trst_n``
     - The run stops, ``BIST_LOCK`` stays set and done stays 0. No run starts.
     - No effect.
     - The TAP enters Test-Logic-Reset with IDCODE selected. The scan mode bit, ``MBIST_CTRL``, the
       request and the done flag are cleared.

A reset of either side of the BIST handshake starts nothing. The core starts a run only when it sees
the request high, its acknowledge low, and the request seen low at some time since its reset
ended. Note that a two-flop synchronizer cleared by the core reset reads low for its first two edges
after the release. The core takes a low request as seen only from the third edge after the release,
to avoid starting a run on a request that was never dropped.

The frame events reach the configuration side as toggles, and a reset of either domain changes the
toggle or its reference copy. To avoid a false ``FRAME_DONE`` or ``FRAME_ERROR``, the reference copy
follows the toggle through a configuration reset, and no event is taken while
``u_toggle_reset_sync`` shows the delayed core reset (section Core reset in the configuration
domain). Neither reset sets these bits. A trailer accepted up to and including the edge at which the
core enters reset sets ``FRAME_DONE``, and ``FRAME_ERROR`` when its bit 32 or 33 is 1, and raises
``irq`` as usual. The two flops of delay add two configuration cycles between a trailer and
``FRAME_DONE``.

Minimum reset lengths
---------------------

The clocks run during reset. A pin held low for N cycles of its own clock is sampled cleanly at N - 1
edges at least, because the first edge can fall inside the flop's setup window, so the synchronized
reset is low for at least N - 1 cycles. One such cycle clears every flop of the domain, those behind
clock gates included, because the gate's enable includes the inverted reset and opens in time for
the next edge. The core reset needs more, because the configuration side must end a pending commit
before the core leaves reset. The release through ``reset_sync`` adds three or four edges, which are
not counted. Every step below counts from the synchronized reset, whose fall and rise the
synchronizer delays alike.

.. list-table:: ``core_rst_n``, 7 core cycles
   :header-rows: 1
   :widths: 80 20

   * - step
     - core cycles
   * - The first core edge can miss the pin, so the synchronized reset can be one cycle shorter than
       the pin's low time.
     - 1
   * - The ``sync_2ff`` in ``cfg_regs`` samples the synchronized reset at the next configuration edge,
       at most two core edges later, and shows ``CORE_RESET`` one configuration edge after that.
     - 4
   * - At its next edge the configuration side ends a pending commit with SLVERR and drops
       ``wgt_req``. The core must still be in reset at that edge, so no stale commit is written
       after the release.
     - 2
   * - total
     - 7

The frame toggles clear four core edges after the rest of the domain, and the flip of the clear
reaches its compare before the mask of the frame events ends, provided the synchronized reset lasts
at least three core cycles. A pin low for at least four core cycles gives this, which the figure
above covers.

.. list-table:: ``cfg_rst_n``, 3 configuration cycles
   :header-rows: 1
   :widths: 80 20

   * - step
     - cfg cycles
   * - The first edge can miss the pin, so the second edge is the first that certainly samples it.
     - 2
   * - The core sees ``wgt_req`` low and drops ``wgt_ack``, and the configuration side sees the
       acknowledge low before it leaves reset.
     - 1
   * - total
     - 3

``trst_n`` acts directly on the TAP flops, which need only the minimum pulse width of the flop and its
recovery time before the next rising ``tck`` edge. The request that it drops stays low after the
release, so the core needs nothing more. One ``tck`` period (20 ns) covers this with a wide margin.

The three resets can be asserted and released in any order and at any time, alone or together.

Modes
=====

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - clocks
     - held
   * - ``func``
     - ``constraints/func.sdc``
     - core 0.943 ns, cfg 1.886 ns, tck 20 ns
     - ``scan_en`` 0, scan mode 0, BIST off
   * - ``shift``
     - ``constraints/shift.sdc``
     - core and cfg 10 ns, tck 20 ns
     - ``scan_en`` 1, scan mode 1
   * - ``mbist``
     - ``constraints/mbist.sdc``
     - core 0.943 ns, cfg 1.886 ns, tck 20 ns
     - ``scan_en`` 0, scan mode 0, BIST active
   * - ``tap``
     - ``constraints/tap.sdc``
     - core and cfg 10 ns, tck 20 ns
     - ``scan_en`` 0, scan mode 1, capture and TAP access in test mode

Each mode closes setup and hold at SS and hold at FF, with 28 ps of setup uncertainty, 8 ps of hold
uncertainty and 5% OCV. The scan mode bit comes from the TAP through the buffer ``u_scan_mode_buf``
(module ``test_buf``), so that the constraints can hold its output by case analysis.

Test
====

Scan
----

All core and configuration flops become SDFH scan flops after synthesis. These flops have only a
QN output, so the chains invert from flop to flop. Sixteen chains run from ``scan_in[i]`` to
``scan_out[i]`` on the south edge. The chains are stitched after global placement, in placement
order. The flops are taken one leaf clock at a time, so that the flops of one clock-gate branch stay
together. The branches are ordered by their centre in eight east-west bands that alternate direction
up the die, and the flops of a branch are taken in nearest-neighbour order from where the previous
branch ended. The sequence is then cut into sixteen chains whose lengths differ by at most one flop.
Each scan port has its own BUFx4 port buffer.

A lockup latch (DLLx1, transparent low, instance ``scan_lockup_<chain>_<position>``) is inserted
wherever a chain passes between clocks or between gated branches. It is clocked by the leaf clock of
the flop before it, so the next flop sees the data half a shift cycle later. The latches are added to
the database with the chains and have no RTL module. The clock gates are ICG cells behind ``clock_gate`` with their test enable on
``scan_en``.

.. list-table:: Non-scan flops
   :header-rows: 1

   * - flops
     - count
     - reason
   * - ``reset_sync`` of ``core_rst_n``
     - 3
     - synchronizer of an asynchronous pin, bypassed in scan mode
   * - ``reset_sync`` of ``cfg_rst_n``
     - 3
     - synchronizer of an asynchronous pin, bypassed in scan mode
   * - ``sync_2ff`` of the core reset and of ``toggle_rst_n`` in ``cfg_regs``
     - 4
     - crossing from ``core_clk``
   * - ``sync_2ff`` of the BIST request in the core
     - 2
     - crossing from ``tck``
   * - ``sync_2ff`` of the BIST acknowledge in the TAP
     - 2
     - crossing to ``tck``
   * - every other flop of ``jtag_tap``
     -
     - reset by ``trst_n``, the TAP controls the scan test itself

Memory BIST
-----------

``mbist_ctrl`` runs March C- at speed on all tested macros in parallel, in three groups by shape. Each
element visits all words of the macro, and each word takes 10 operations.

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
   * - M0
     - any
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - any
     - r0

The background "0" of address a comes from a 16-bit Fibonacci LFSR with the polynomial
x^16 + x^14 + x^13 + x^11 + 1, loaded with the seed. The state used at address a is always the seed
stepped a times. The LFSR steps once per address in address order and steps backward on descending
elements, so all elements see the same background at an address. A step forward is
next = {s[0]^s[2]^s[3]^s[5], s[15:1]} and a step backward {s[14:0], s[15]^s[1]^s[2]^s[4]}. A descending
element starts from the seed stepped N-1 times, the state of its top address N-1. The word is the
16-bit state repeated W/16 times for a macro of width W, and "1" is its complement. A seed of 0 is
taken as 1.

Each macro has an ``mbist_collar`` with a separate checker LFSR loaded with the same seed, which
regenerates the expected data independently of the write generator. This follows the independent
seeding of transmitter and receiver in the thesis "Bit Error Rate Test for Optical Communication Link
using PRBS generated by an FPGA System Design", section 4.3 (Transmitter_Receiver FPGA), Method 2.
Each collar keeps a fail flag, the address of the first failing read and a 16-bit count of failing
reads that saturates at 65,535.

A run overwrites every tested macro. A masked macro is not accessed, keeps its contents and reports
zeros. While a run is in progress and after it, the core refuses frames and
sets ``STATUS.BIST_LOCK`` until the next core reset, and the weights must then be loaded again. A
request that arrives during a frame waits until that frame's trailer has been sent.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It carries IDCODE, BYPASS, SCAN_MODE,
MBIST_CTRL and MBIST_STATUS, which are laid out in the interface specification. Boundary scan is not
implemented. The TAP raises the BIST request on Update-DR of MBIST_CTRL with the start bit set, and
drops it once it has seen the acknowledge. The core raises the acknowledge when the run ends, with the
results stable, and drops it when the request falls.

Floorplan
=========

The core is a rectangle 1.4 times as wide as it is tall, sized for 53% utilization counting standard
cells, tap cells and macros. The budgets below estimated 282 x 201 um from trial synthesis, and trial
placement fixed the outline at RTL freeze: the core is 291.82 x 208.44 um (60,826 um^2) and the die
293.98 x 210.6 um (61,911 um^2).

::

     north: AXI4-Lite, irq, cfg_clk, cfg_rst_n                   +----+
    +-----------------------------------------------------------+ KO |
    | W0 |ch| W1  W2 |ch| W3  W4 |ch| W5        cfg_regs         +----+
    |                                                                  |
    | axis_in   conv_seq   mac_array and accumulators   score   list   | east: m_axis
    |                                                          nms     |
    | LB0 |ch| LB1  LB2 |ch| LB3   mbist_ctrl, jtag_tap  P0|ch|P1|ch|K |
    +------------------------------------------------------------------+
     south: core_clk, core_rst_n, TAP and scan pins

Macros
------

The macro signal pins lie on one vertical edge, on M4, which is the west edge in R0. The outputs
``rd_out`` occupy the lowest 36.8 um of a 256x256 macro, the lowest 12.3 um of a 64x256 macro and the
lowest 9.1 um of a 128x64 macro. The macros are paired and mirrored so that both pin edges of a pair
face one channel, and the orientations turn ``rd_out`` toward the MAC band.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - W0, W2, W4
     - north edge, west macro of each pair
     - MY (pins east, ``rd_out`` south)
   * - W1, W3, W5
     - north edge, east macro of each pair
     - R0 (pins west, ``rd_out`` south)
   * - LB0, LB2
     - south edge of the western half, west macro of each pair
     - R180 (pins east, ``rd_out`` north)
   * - LB1, LB3
     - south edge of the western half, east macro of each pair
     - MX (pins west, ``rd_out`` north)
   * - P0, P1, K
     - stacked on the east edge from the southeast corner, beside the list and NMS logic
     - MX (pins west, ``rd_out`` up)

The macros sit flush with the core edge, since short rows beside a macro get no tap cells. The
backs of neighbouring pairs abut, so the weight row is 6 x 33.25 + 12 + 16 + 20 = 247.5 um wide and ends west
of the keep-out, and the line-buffer row is 4 x 33.25 + 2 x 12 = 157 um wide. The placed core is
291.82 x 208.44 um (die 293.98 x 210.6 um, core origin at 1.08 um), so the MAC band between the rows is
208.44 - 84 - 46.8 = 77.6 um tall. The row count is rounded so that every macro is flush with the core
edge on the M4 track grid, which moves the utilization by up to half a point.

Each channel is at least 12 um wide, and trial placement sets its width from the density there. The
weight channels are 12, 16 and 20 um wide from west to east, because global routing overflowed at the
south mouths of 12 um weight channels, where the ``rd_out`` pins of two macros leave together, most
between W4 and W5. A uniform 20 um would leave too little of the north edge for the AXI4-Lite pins. The
channel holds the BIST muxes, the collars and the hold cells. Hold cells are needed because the macro
views ask for 50 ps of hold, which the clock-to-output of a scan flop does not give. The 512 output
registers of a pair stand in a strip beside the ``rd_out`` pins at the edge of the MAC band and not in
the channel.

Keep-out
--------

The 20 x 20 um square at the northeast corner of the core is reserved for the SoC's process and
temperature monitor. It holds a placement blockage and routing blockages on M1 to M7, so no cell,
macro or signal route enters it. The power mesh on M8 and M9 is not blocked there.

Pins
----

All port flops sit at their edge, and the ports are placed where no macro stands against the edge.
Pins on the west and east edges use M4 and pins on the north and south edges use M5.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - span
   * - west
     - ``s_axis_*``
     - 135
     - between the line-buffer row and the weight row
   * - east
     - ``m_axis_*``
     - 131
     - between the southeast macros and the keep-out
   * - north
     - ``s_axil_*``, ``irq``, ``cfg_clk``, ``cfg_rst_n``
     - 117
     - east of the weight row, west of the keep-out
   * - south
     - ``core_clk``, ``core_rst_n``, ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``, ``tdo_en``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - 41
     - between the line-buffer row and the southeast macros

Power grid
==========

The standard-cell rails are on M1 and M2. Straps on M5 and M6 run over the core and the macros and
meet the macro supply pins, which are M4 stripes. Short M7 landings connect the straps to a mesh on M8
and M9, which is fed from the bumps.

The bumps stand on one 50 um grid over the block, with VDD and VSS alternating as a checkerboard. The
sites are at (25 + 50i, 25 + 50j) um from the lower-left corner of the outline, and VDD is at the
sites with i + j even. On 294 x 211 um this gives 6 x 4 = 24 sites, 12 for each rail, and the nearest
bump of the same rail is 70.7 um away on the diagonal. The mesh and its via stacks are sized for about
12 mA a bump. M8 and M9 carry no signals, so each is filled with 2 um straps, the widest that the rules
allow, in VDD and VSS pairs every 6.25 um. A VSS strap runs 1.5 um left of each bump column and a VDD
strap 1.5 um right of it. The IR signoff takes the bump positions as its power sources. A bump pad is
taken as 16 um across, so each bump lands on the two M9 straps of its own rail under it and feeds each
at five points 3 um apart (``scripts/gen_bumps.py`` writes them into the sign-off configuration).

Over the SRAMs the M5 pairs stand every 1.35 um, since the macros' own supply stripes on M4 are only
96 nm wide. The core grid stops 1 um from each macro.

The static drop limit is 3% per rail at 1.25 times the stride-8 convolution workload with candidate
inserts. The drop is linear in current, so the limit is 3% / 1.25 = 2.4% at the power of the workload itself.
For this analysis each macro is taken at its power when accessed every cycle: 6 mW for a 256x256
macro, 3 mW for a 64x256 macro and 1.5 mW for a 128x64 macro, 46.5 mW for all 13.

Budgets
=======

Stage budget
------------

::

    period                                 943 ps
    setup uncertainty                      -28 ps
    OCV, 5% of the period                  -47 ps
    scan flop clock to QN (SDFHx1, SS)    -118 ps   (91 to 118)
    scan flop setup                        -30 ps   (25 to 36)
    logic and wire per stage              ~720 ps

The score broadcast, the weight bank mux in front of the adder tree and the line-buffer read are
pipelined to this budget. A macro read is registered next to the macro, and with the derated
clock-to-output of 240 ps (218 ps typical) that stage keeps about 600 ps for the wire to the register.
The placed slow-corner WNS before routing must stay within 47 ps of the period with scan, clock gates
and OCV in. At most 35% of the placed cells are SLVT.

Frame length
------------

.. list-table::
   :header-rows: 1

   * - level
     - stride
     - size
     - locations
   * - 0
     - 8
     - 160 x 90
     - 14,400
   * - 1
     - 16
     - 80 x 45
     - 3,600
   * - 2
     - 32
     - 40 x 23
     - 920
   * - 3
     - 64
     - 20 x 12
     - 240
   * - 4
     - 128
     - 10 x 6
     - 60
   * - frame
     -
     - 1280 x 720
     - 19,220

A frame at the reset sizes takes 19,220 x 378 = 7,265,160 cycles for the convolution, 6.85 ms at
943 ps. The drain and the NMS pass add at most a few thousand cycles. The array consumes one pixel,
four beats, per 378 cycles, so the input port is idle about 99% of the time at the sustained rate.

Accumulator and score widths
----------------------------

A product of two INT8 values is at most 128 x 128 = 2^14 in magnitude, and a location sums
9 x 64 = 576 of them. With the 24-bit bias the magnitude stays below 2^23 + 576 x 2^14 = 17,825,792,
which is less than 2^25, so 26 signed bits are exact. The score is at most 255 x 255 = 65,025 and fits
16 bits.

For the decode, dist_k is at most (65,535 x 65,535) >> 8 = 16,776,960, so cx - dist_0 needs 26 signed
bits before the clamp. After the clamp a coordinate is at most 1,280 and fits the 12-bit fields. An
area is at most 1280 x 720 = 921,600, so ``256*inter`` is below 2^28 and ``IOU_THRESHOLD*union`` is at
most 255 x 1,843,200 = 470,016,000, below 2^29.

Line-buffer capacity
--------------------

A 160-pixel row is 320 words, so three rows take 960 of the 1,024 words and 32 pixels of the incoming
row fit beside them. Location (x, y) reads pixels (y-1)W + x - 1 to (y+1)W + x + 1, a span of 2W + 3
pixels, 323 at full width. The writer can therefore run up to 512 - 323 = 189 pixels ahead of the
array before the slot rule holds it back, and a level up to 254 pixels wide cannot deadlock.

Candidate list and slots
------------------------

At most 16 candidates enter per location, so a frame has at most 16 times its location count:
307,520 at the reset sizes and 1,152,000 with all five levels at 160 x 90. The tie rule of the list
holds no count, so the frame size does not limit it.

A slot is in use while its entry is in the list, while the entry moves between banks and while it
returns to the free list. At D = 96 the list holds 96 entries and at most one entry per bank boundary
is in transit, 6 more. The 128 slots leave 26 for slots on their way back and for candidates that
hold a slot before they reach bank 0.

The rank latency is D/16 bank cycles plus two cycles of entry, 6 cycles at D = 64. The NMS pass is
derived under Decode and NMS.

BIST length
-----------

The longest macro, 256 words, takes 256 x 10 = 2,560 cycles of March C-. The 128x64 macros take 1,280
and the 64x256 macros 640, so the other two groups finish earlier. A run takes 2,560 cycles whatever
the mask. A BIST driven from the TAP
takes about 513 ``tck`` periods: one to leave Test-Logic-Reset, 10 for the instruction scan and 35 for
the 30-bit MBIST_CTRL scan, about 123 while the run completes, and 10 plus 334 to read the 329-bit
MBIST_STATUS. That is 10.3 us, or about 10,900 core cycles against the limit of 50,000, which leaves
room for polling the done bit and for a second full status read.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - area (um^2)
   * - 4 x 256x256 macros, 33.25 x 84.0
     - 11,172
   * - 6 x 64x256 macros, 33.25 x 46.8
     - 9,337
   * - 3 x 128x64 macros, 16.72 x 21.6
     - 1,083
   * - standard cells and tap cells, about 0.17 um^2 for each of 50,000 instances
     - 8,450
   * - total
     - 30,042
   * - core at 53%
     - 56,683

A 1.4:1 rectangle of 56,683 um^2 is 281.7 x 201.2 um, rounded to 282 x 201 um. The macros take 38% of
the core.

The pin spans follow from the macro rows. The M4 and M5 tracks have a pitch of 0.048 um.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - span (um)
     - tracks per pin
   * - west, between the macro rows
     - 135
     - 201 - 84 - 46.8 = 70.2
     - 10
   * - east, between the southeast macros and the keep-out
     - 131
     - 181 - 21.6 = 159
     - 25
   * - north, between the weight row and the keep-out
     - 117
     - 262 - 235.5 = 26.5
     - 4
   * - south, between the line-buffer row and the southeast macros
     - 41
     - 282 - 74 - 157 = 51
     - 25

The southeast macros take 3 x 16.72 + 2 x 12 = 74 um of the south edge. The north span is the
tightest. On the frozen outline, with the widened weight row and 2 um clearances, it is 272.0 - 250.6 =
21.4 um, which still leaves three tracks for each pin.
