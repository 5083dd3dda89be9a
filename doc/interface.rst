===============================
dethead interface specification
===============================

dethead has two AXI4-Stream ports on the core clock, a pixel input from the NPU on the west edge and a
detection output to the DMA on the east edge. It is configured through an AXI4-Lite slave on the
configuration clock on the north edge, and tested through an IEEE 1149.1 TAP and sixteen scan chains
on the south edge. The arithmetic behind the fields below is given in the dethead design
specification.

This specification describes release 1.2.

Ports
=====

The budget is the share of the clock period used outside the block, applied as input delay to inputs
and as output delay to outputs. Each input is driven by a BUFx4 and each output drives 5 fF. All
ready and valid outputs of both AXI interfaces comes from a flop.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 10 8 42

   * - port
     - dir
     - width
     - clock
     - edge
     - budget
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - period 943 ps
   * - ``core_rst_n``
     - in
     - 1
     - none, core in scan mode
     - south
     - asynchronous, 0.943 ns to the first flop of ``reset_sync``, and 5 ns in the shift and tap modes
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - period 1,886 ps, ``core_clk`` divided by two, rising edges aligned
   * - ``cfg_rst_n``
     - in
     - 1
     - none, cfg in scan mode
     - north
     - asynchronous, 0.943 ns to the first flop of ``reset_sync``, and 5 ns in the shift and tap modes
   * - ``s_axis_tdata``
     - in
     - 128
     - core
     - west
     - 425 ps
   * - ``s_axis_tvalid``
     - in
     - 1
     - core
     - west
     - 425 ps
   * - ``s_axis_tready``
     - out
     - 1
     - core
     - west
     - 425 ps, flop AND ``core_rst_n``
   * - ``s_axis_tlast``
     - in
     - 1
     - core
     - west
     - 425 ps
   * - ``s_axis_tuser``
     - in
     - 4
     - core
     - west
     - 425 ps
   * - ``m_axis_tdata``
     - out
     - 128
     - core
     - east
     - 380 ps
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - east
     - 380 ps, flop AND ``core_rst_n``
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - east
     - 380 ps
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - east
     - 380 ps
   * - ``s_axil_awaddr``
     - in
     - 16
     - cfg
     - north
     - 943 ps (half the cfg period)
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1
     - cfg
     - north
     - 943 ps, ready is flop AND ``cfg_rst_n``
   * - ``s_axil_wdata``
     - in
     - 32
     - cfg
     - north
     - 943 ps
   * - ``s_axil_wstrb``
     - in
     - 4
     - cfg
     - north
     - 943 ps
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1
     - cfg
     - north
     - 943 ps, ready is flop AND ``cfg_rst_n``
   * - ``s_axil_bresp``
     - out
     - 2
     - cfg
     - north
     - 943 ps
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1
     - cfg
     - north
     - 943 ps, valid is flop AND ``cfg_rst_n``
   * - ``s_axil_araddr``
     - in
     - 16
     - cfg
     - north
     - 943 ps
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1
     - cfg
     - north
     - 943 ps, ready is flop AND ``cfg_rst_n``
   * - ``s_axil_rdata``
     - out
     - 32
     - cfg
     - north
     - 943 ps
   * - ``s_axil_rresp``
     - out
     - 2
     - cfg
     - north
     - 943 ps
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1
     - cfg
     - north
     - 943 ps, valid is flop AND ``cfg_rst_n``
   * - ``irq``
     - out
     - 1
     - cfg
     - north
     - 943 ps, level, registered
   * - ``tck``
     - in
     - 1
     -
     - south
     - period 20 ns, asynchronous to the other clocks
   * - ``tms``, ``tdi``
     - in
     - 1
     - tck
     - south
     - 5 ns
   * - ``trst_n``
     - in
     - 1
     - none
     - south
     - asynchronous reset of the TAP
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - tck, falling edge
     - south
     - 5 ns
   * - ``scan_en``
     - in
     - 1
     - test
     - south
     - 5 ns in the shift and tap modes
   * - ``scan_in``
     - in
     - 16
     - test
     - south
     - 5 ns in the shift and tap modes
   * - ``scan_out``
     - out
     - 16
     - test
     - south
     - 5 ns in the shift and tap modes

``scan_en`` is the test enable of all clock gates and becomes the scan enable of the scan flops after
stitching. It must be 0 in functional use. ``scan_in`` is not read by the RTL and ``scan_out`` is tied
to 0 there. Both are connected to the chains when the chains are stitched after placement.

In scan mode ``core_rst_n`` and ``cfg_rst_n`` bypass the reset synchronizers and are synchronous
inputs of their domains, which a capture pattern may toggle. The ready and valid outputs then follow
their reset pin one edge after their domain does.

Stream input
============

A level is W x H pixels sent in raster order, row y = 0 to H-1 and column x = 0 to W-1, with W and H
taken from ``LEVEL_SIZEl`` of the frame. The levels of a frame come in order 0 to ``LEVELS`` - 1. A
pixel holds 64 signed INT8 channels in four beats.

.. list-table:: Pixel beats
   :header-rows: 1

   * - beat
     - channels
     - position of channel 16b + i
   * - 0
     - 0 to 15
     - ``tdata[8i+7:8i]``
   * - 1
     - 16 to 31
     - ``tdata[8i+7:8i]``
   * - 2
     - 32 to 47
     - ``tdata[8i+7:8i]``
   * - 3
     - 48 to 63
     - ``tdata[8i+7:8i]``

.. list-table:: Markers
   :header-rows: 1
   :widths: 20 80

   * - signal
     - meaning
   * - ``tuser[0]``
     - 1 on the first beat of the first pixel of every level and on no other beat
   * - ``tuser[3:1]``
     - the level number, read only on a beat with ``tuser[0]`` = 1
   * - ``tlast``
     - 1 on the last beat (beat 3) of the last pixel of every row and on no other beat

A level-0 start beat has ``tuser[0]`` = 1 and ``tuser[3:1]`` = 0. A frame starts with it.

Acceptance
----------

``s_axis_tready`` may be low in any cycle. While no frame is in progress, ``s_axis_tready`` is high
only when ``CTRL.ENABLE`` is 1 and ``STATUS.BIST_LOCK`` is 0. ``ENABLE`` is read only while no frame is
in progress. An accepted beat that is not a level-0 start beat is then discarded, and bit 33 of the
next trailer is set. An accepted level-0 start beat always starts its frame, even when BIST_LOCK has
risen by then, and the BIST run waits for that frame's trailer. In a frame the array paces the input
through ``s_axis_tready``. From the last input beat of the frame (beat 3 of the last pixel of level
``LEVELS`` - 1) until its trailer has been accepted, ``s_axis_tready`` is low.

Marker errors
-------------

In a frame each of the following is a marker error:

* ``tuser[0]`` = 1 on a beat that is not the first beat of a level,
* the first beat of level l > 0 with ``tuser[0]`` = 0 or with ``tuser[3:1]`` other than l,
* ``tlast`` = 0 on the last beat of a row, or ``tlast`` = 1 on any other beat.

A marker error aborts the frame. A level-0 start beat with ``tlast`` = 1 starts a frame that is
aborted at once as a marker error. The erroneous beat is accepted and discarded. At most two more beats
are accepted after it and discarded with the frame, and ``s_axis_tready`` then stays low until the
trailer of the aborted frame has been accepted. No detection is sent, and the trailer has bit 32 set
and a count of 0. The beats discarded with the aborted frame do not set bit 33 of the next trailer.
After that trailer the block is idle, so it discards all beats up to the next level-0 start beat and
reports those discards in bit 33 of the next trailer.

Stream output
=============

A frame produces one detection beat per kept candidate, in rank order, and then one trailer
beat. ``m_axis_tlast`` is 1 on the trailer and 0 on each detection. ``m_axis_tvalid`` stays high and
the beat stays unchanged until it is accepted. A frame with no detection sends only its trailer.

.. list-table:: Detection beat (``tlast`` = 0)
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - x1
   * - 27:16
     - y1
   * - 43:32
     - x2
   * - 59:48
     - y2
   * - 79:64
     - score
   * - 83:80
     - class
   * - 86:84
     - level
   * - 103:96
     - location x
   * - 110:104
     - location y
   * - 127
     - 0
   * - all other bits
     - 0

.. list-table:: Trailer beat (``tlast`` = 1)
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - number of detection beats of the frame
   * - 31:16
     - frame number, counted from 0 after the core reset and wrapping at 16 bits
   * - 32
     - 1 when the frame was aborted by a marker error
   * - 33
     - 1 when beats were discarded while idle before this frame
   * - 127
     - 1
   * - all other bits
     - 0

Registers
=========

The registers are 32 bits wide at byte addresses on the AXI4-Lite slave, which takes one outstanding
read and one outstanding write. Address bits 1:0 are ignored. Bits not listed read 0 and are not
written. The reset values are those read with the core out of reset.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 12 48

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0xDE7D0100
     - [31:0] identifier
   * - 0x004
     - CTRL
     - RW
     - 0x0
     - [0] ENABLE, [1] IRQ_EN
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x0
     - [0] BUSY, [1] FRAME_DONE (W1C), [2] FRAME_ERROR (W1C), [3] CORE_RESET, [4] WEIGHT_BUSY,
       [5] BIST_LOCK
   * - 0x00C
     - LIST_DEPTH
     - RO
     - D
     - [31:0] list depth (48, 64, 80 or 96)
   * - 0x010
     - LEVELS
     - RW
     - 0x5
     - [2:0] number of levels, 1 to 5
   * - 0x014
     - SCORE_THRESHOLD
     - RW
     - 0x4000
     - [15:0]
   * - 0x018
     - IOU_THRESHOLD
     - RW
     - 0x80
     - [7:0]
   * - 0x01C
     - SHIFT
     - RW
     - 0x0808
     - [4:0] CLS_SHIFT, [12:8] BOX_SHIFT
   * - 0x020
     - LEVEL_SIZE0
     - RW
     - 0x005A00A0
     - [7:0] width 1 to 160, [22:16] height 1 to 90 (reset 160 x 90)
   * - 0x024
     - LEVEL_SIZE1
     - RW
     - 0x002D0050
     - as LEVEL_SIZE0 (reset 80 x 45)
   * - 0x028
     - LEVEL_SIZE2
     - RW
     - 0x00170028
     - as LEVEL_SIZE0 (reset 40 x 23)
   * - 0x02C
     - LEVEL_SIZE3
     - RW
     - 0x000C0014
     - as LEVEL_SIZE0 (reset 20 x 12)
   * - 0x030
     - LEVEL_SIZE4
     - RW
     - 0x0006000A
     - as LEVEL_SIZE0 (reset 10 x 6)
   * - 0x040 + 4l
     - BOX_SCALEl, l = 0 to 4
     - RW
     - 128 << l
     - [15:0] distance scale in 1/256 pixel per unit
   * - 0x060
     - FRAME_COUNT
     - RO
     - 0x0
     - [15:0] trailers accepted since the core reset
   * - 0x064
     - DET_COUNT
     - RO
     - 0x0
     - [15:0] detections of the last frame
   * - 0x068
     - NMS_CYCLES
     - RO
     - 0x0
     - [15:0] NMS pass length of the last frame
   * - 0x06C
     - RANK_CYCLES
     - RO
     - 0x0
     - [7:0] rank latency of the last frame
   * - 0x070
     - WEIGHT_CMD
     - RW
     - 0x0
     - [8:0] word 0 to 383, a write commits the staged word
   * - 0x080 + 4k
     - WEIGHT_DATAk, k = 0 to 7
     - RW
     - 0x0
     - [31:0] bits 32k+31 to 32k of the staged word

Access rules
------------

* A write merges its bytes into the register under ``WSTRB``. When the merged value is out of range
  (LEVELS outside 1 to 5, a width outside 1 to 160, a height outside 1 to 90, or a WEIGHT_CMD word
  above 383) the register is left unchanged, nothing is committed and the response is SLVERR.
* A read of an unmapped address returns 0 with SLVERR. A write to an unmapped address changes nothing
  and returns SLVERR.
* A write to a read-only register returns SLVERR. A write to STATUS returns OKAY, clears FRAME_DONE and
  FRAME_ERROR where byte 0 is enabled and the written bit is 1, and ignores the other bits.
* ``AWREADY`` and ``WREADY`` rise together once ``AWVALID`` and ``WVALID`` are both high, and
  ``BVALID`` follows. ``ARREADY`` and then ``RVALID`` follow ``ARVALID`` in the same way. Responses are
  00 (OKAY) or 10 (SLVERR).
* Reads of mapped addresses always return OKAY, including the core-side registers while the core is in
  reset, which then read their reset values.
* A WEIGHT_CMD write is not posted. Its B response is sent after the word is in the weight SRAM, at
  most 100 core cycles (50 configuration cycles) after the write handshake. While the core is in reset
  a WEIGHT_CMD write returns SLVERR and changes nothing. A WEIGHT_CMD write is refused when CORE_RESET
  is 1 in the configuration cycle after its handshake.
* A read returns the value that the register holds in the configuration cycle after its address
  handshake.

A weight word is loaded by writing WEIGHT_DATA0 to WEIGHT_DATA7 and then its word number to
WEIGHT_CMD. STATUS.WEIGHT_BUSY is 1 from the WEIGHT_CMD write handshake until its response.

Status
------

BUSY is 1 from the acceptance of a level-0 start beat until the acceptance of that frame's trailer.
FRAME_DONE is set when any trailer is accepted and FRAME_ERROR when a trailer with bit 32 or 33 is
accepted. A set and a W1C clear in the same cycle leave the bit set. CORE_RESET is 1 while the
synchronized core reset is asserted. BIST_LOCK is set when the core accepts a BIST request, and
``s_axis_tready`` falls at the next core edge, so that no start beat is accepted after that edge
while the run waits for a running frame to end. BIST_LOCK stays 1 until the next core reset, even if
the request is withdrawn before the run starts.

FRAME_COUNT, DET_COUNT, NMS_CYCLES and RANK_CYCLES describe the last frame whose trailer was accepted,
and they hold the new values no later than FRAME_DONE is set for it. NMS_CYCLES saturates at 0xFFFF
and RANK_CYCLES at 0xFF. After an aborted frame DET_COUNT and NMS_CYCLES are 0, and RANK_CYCLES covers
the candidates ranked before the abort. After a frame with no candidate, NMS_CYCLES and RANK_CYCLES
are 0.

``irq`` is the registered value of (FRAME_DONE or FRAME_ERROR) and IRQ_EN.

Test access port
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register and five data registers. Boundary scan
is not implemented. Every register shifts bit 0 out first on ``tdo``, and ``tdi`` enters at the top
bit of the selected register. ``tdo`` and ``tdo_en`` change on the falling edge of ``tck``, and
``tdo_en`` is 1 in Shift-IR and Shift-DR. ``trst_n`` and the Test-Logic-Reset state select IDCODE.
Test-Logic-Reset reached through TMS clears scan mode and selects IDCODE, and leaves MBIST_CTRL, the
request and done as they are.

Instructions
------------

Capture-IR loads 0b0001. An instruction is shifted in with its bit 0 first, so 0x9 is shifted as 1,
0, 0, 1.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - IR
     - name
     - bits
     - function
   * - 0x1
     - IDCODE
     - 32
     - Capture-DR loads 0x1DE7D001
   * - 0x8
     - SCAN_MODE
     - 1
     - Update-DR sets scan mode from the bit, and Capture-DR loads the current mode
   * - 0x9
     - MBIST_CTRL
     - 30
     - Update-DR loads the seed and mask and can start a run, and Capture-DR loads the mask and seed
       with the busy flag in bit 0
   * - 0xA
     - MBIST_STATUS
     - 329
     - Capture-DR loads the BIST results
   * - 0xF and all others
     - BYPASS
     - 1
     - Capture-DR loads 0

.. list-table:: IDCODE
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0xDE7D
   * - 11:1
     - manufacturer identity
     - 0x000
   * - 0
     - fixed by IEEE 1149.1
     - 1

Scan mode is set and cleared on the falling ``tck`` edge in Update-DR with SCAN_MODE selected. It is
cleared as well by ``trst_n`` and in Test-Logic-Reset. It must stay 0 while a BIST runs, because it
bypasses the reset synchronizers.

BIST registers
--------------

.. list-table:: MBIST_CTRL
   :header-rows: 1

   * - bits
     - field
   * - 0
     - start on update, busy (request high) on capture
   * - 16:1
     - seed, 0 is used as 1. Capture-DR loads the seed as shifted in
   * - 29:17
     - macro mask, bit 17 + m set excludes macro m

An Update-DR of MBIST_CTRL takes effect only while no request is pending. It then loads the seed and
mask, and with start = 1 it raises the request, provided that the acknowledge of the previous run has
gone. Otherwise it loads the seed and mask only, and done keeps its value. The seed and mask cannot
change while the request is high.

.. list-table:: MBIST_STATUS
   :header-rows: 1

   * - bits
     - field
   * - 0
     - done, the acknowledge has been seen since the last start
   * - 1
     - pass, done and not aborted and no tested macro failed
   * - 2
     - busy, the request is high
   * - 3
     - aborted, the core acknowledged without a run
   * - 4 + 25m
     - macro m failed
   * - 12 + 25m : 5 + 25m
     - address of the first failing read of macro m
   * - 28 + 25m : 13 + 25m
     - number of failing reads of macro m, saturating at 65,535

.. list-table:: Macro index
   :header-rows: 1

   * - m
     - macro
     - first bit
   * - 0 to 3
     - LB0 to LB3
     - 4, 29, 54, 79
   * - 4 to 9
     - W0 to W5
     - 104, 129, 154, 179, 204, 229
   * - 10
     - P0
     - 254
   * - 11
     - P1
     - 279
   * - 12
     - K
     - 304

A read counts as failing when any bit of the word differs from the expected data, and each failing
read counts once. A masked macro reports zeros. The macro fields read 0 until done is 1. A single stuck
bit at one address of an otherwise good macro gives a count of 3 when its stuck value is the
complement of that bit's background and 2 otherwise, with that address as the first failing address.

The done bit becomes 1 when the TAP sees the acknowledge, and the TAP then drops the request. After a
run the core refuses frames until a core reset, and the weights must be loaded again after that reset
unless the run masked all six weight macros.
A core reset leaves the results, so MBIST_STATUS shows done, pass, aborted and the macro fields of a
completed run until ``trst_n`` or the next start.

Running the BIST
----------------

The core must be out of reset with ``core_clk`` running at speed. Every scan below starts and ends in
Run-Test/Idle. An instruction scan takes 10 ``tck`` cycles and a data scan of n bits n + 5.

1. Leave Test-Logic-Reset with ``tms`` low.
2. Load MBIST_CTRL (0x9).
3. Shift 30 bits with start = 1, the seed and the mask, 0 to test all 13 macros. The falling ``tck``
   edge in Update-DR raises the request.
4. Load MBIST_STATUS (0xA).
5. Poll with one-bit data scans, each of which captures the register and shifts out done, until done
   is 1.
6. Shift out all 329 bits and check done = 1, pass = 1, aborted = 0 and the 13 macro fields.

On the sixth run's final netlist, with ``tck`` at 20 ns, ``core_clk`` at 943 ps and the seed 0xACE1, a
run took 2,704 core cycles from the Update-DR of step 3 to the Capture-DR that first loaded done = 1,
and reported no error on the 13 macros (``make bist-tap``). The limit is 50,000. The March C- itself
takes 2,560 cycles for the 256-word macros, and each poll adds up to six ``tck`` cycles of delay.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - AXI4-Lite read and write of one register accepted in the same cycle
     - The read returns the value before the write.
   * - W1C of FRAME_DONE or FRAME_ERROR in the cycle in which a trailer sets it
     - The bit stays set.
   * - Register write handshaked at or before the acceptance of the level-0 start beat, with its B
       response after it
     - The order is free. The frame uses the old or the new value of each parameter. A write whose
       B response was sent before the start beat was accepted applies to that frame, and one
       handshaked after it applies from the next frame.
   * - Register write or configuration reset during a frame
     - The frame keeps the parameters copied at its start. The change applies from the next frame.
   * - WEIGHT_CMD write while the array runs
     - The commit waits for a cycle in which the array does not read that macro. A location that
       starts after the B response uses the new word, and a location in progress may use either word.
   * - WEIGHT_CMD write while the core is in reset
     - SLVERR, and nothing is written.
   * - Core reset asserted while a WEIGHT_CMD commit is pending
     - SLVERR. The word may or may not have been written.
   * - WEIGHT_CMD write during a BIST run or while BIST_LOCK is set
     - OKAY, but the word is not kept reliably. Weights are loaded after the core reset that ends the
       lock.
   * - BIST start while a frame runs
     - The run waits until that frame's trailer has been sent, then starts. From then on
       ``s_axis_tready`` stays low until a core reset.
   * - BIST start in the cycle in which a level-0 start beat is offered
     - The order is free. Either the frame runs first and the BIST waits for its trailer, or the BIST
       starts and the beat is not accepted.
   * - TAP access while BIST runs
     - IDCODE, BYPASS and MBIST_CTRL capture as usual. MBIST_STATUS shows busy = 1 and done = 0, and
       its macro fields read 0. An Update-DR of MBIST_CTRL with start = 1 is ignored.
       SCAN_MODE must stay 0, because scan mode bypasses the reset synchronizers.
   * - Back-pressure on the output during NMS
     - The pass stalls with the output and nothing is lost or reordered. The stalled cycles count in
       NMS_CYCLES, and ``s_axis_tready`` stays low.
   * - Next frame offered during NMS
     - Its beats wait with ``s_axis_tready`` low until the trailer has been accepted. Its level-0 start
       beat is then accepted and starts the frame.
   * - Marker error
     - The frame is aborted as described under Marker errors.
   * - ``trst_n`` during a BIST run
     - The run stops, BIST_LOCK stays set and done stays 0. No run starts.
   * - Core reset during a BIST run, or with the request still high
     - The run stops. After the release the core acknowledges the pending request at once, the TAP
       shows done = 1, aborted = 1, pass = 0 and macro fields of 0, and no run starts.

Resets during traffic
---------------------

Each reset pin is sampled by a synchronizer of three flops on its own clock. Its domain enters reset
at the third edge of that clock after the pin falls and leaves it at the third edge after the pin
rises, or at the fourth when the first edge misses the pin. Until the domain enters reset, its ports
work as usual and a handshake completes normally. From the edge at which the domain enters reset, its
ready and valid outputs are held low. After the domain leaves reset they stay low until its logic
raises them, at the earliest one edge later. A transfer offered in the first cycle after the release
waits with ready low and then completes normally.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - pin
     - low for at least
   * - ``core_rst_n``
     - 7 core cycles
   * - ``cfg_rst_n``
     - 3 configuration cycles
   * - ``trst_n``
     - one ``tck`` period (20 ns)

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - from the edge at which the domain enters reset
     - after the release
   * - ``core_rst_n``
     - ``s_axis_tready`` and ``m_axis_tvalid`` are 0. A beat on offer is not accepted, and an output
       beat on offer is withdrawn, so the frame ends with no trailer. A WEIGHT_CMD commit still
       pending then ends with SLVERR, and one that the core wrote before it entered reset ends with
       OKAY. CORE_RESET reads 1 from the second configuration edge after this edge to the second
       configuration edge after the core leaves reset. Meanwhile the core-side registers read their
       reset values, and FRAME_DONE, FRAME_ERROR and ``irq`` keep their values. A trailer accepted
       at this edge still sets FRAME_DONE, and FRAME_ERROR for bit 32 or 33. The AXI4-Lite port
       and the TAP work as usual.
     - The block is idle. The first frame has number 0, and beats before its level-0 start beat are
       discarded and reported in bit 33 of its trailer. The weights are kept unless a BIST ran.
   * - ``cfg_rst_n``
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and
       ``s_axil_rvalid`` are 0, and an outstanding response is lost. ``irq`` falls within five
       configuration cycles of the pin. The frame in progress continues on both streams and ends
       with its trailer. ``s_axis_tready`` is registered from ENABLE, so it falls one core edge after
       this edge, and a level-0 start beat on offer at that edge is still accepted and starts a frame
       on the registers' reset values. No later frame starts, because ENABLE reads 0.
     - The registers hold their reset values and the AXI4-Lite port accepts transfers. The reset sets
       neither FRAME_DONE nor FRAME_ERROR. A trailer accepted while the domain is in reset may leave
       FRAME_DONE and FRAME_ERROR clear, unless it comes in the last two configuration cycles before
       the release.
   * - ``trst_n``
     - The TAP enters Test-Logic-Reset and ``tdo_en`` is 0. The streams and the AXI4-Lite port work as
       usual.
     - IDCODE is selected, scan mode is 0, and the TAP follows TMS from the first rising ``tck`` edge.
