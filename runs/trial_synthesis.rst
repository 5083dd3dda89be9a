Trial synthesis and list depth
==============================

The first synthesis of the full RTL ran the flow's Yosys step (``make synth``) with LVT, RVT and SLVT
cells, no adder map and ``SYNTH_ARGS = -noabc``, at commit ``5337678`` plus the top-level fixes of
``cb64563``. The list depth was then set from the cell count, as the specification asks.

.. list-table::
   :header-rows: 1

   * - LIST_DEPTH
     - synthesised cells
     - cell area (um2, macros included)
     - flops
     - clock gates
   * - 64
     - 70,349
     - 30,932
     - 13,237
     - 262
   * - 48
     - 68,049
     - 30,625
     - 12,827
     - 259

Unit figures from block-level synthesis (RVT, SS, wrappers left out) show where the cells are: the
MAC array 12,249, the candidate list 8,843 at 48 and 12,465 at 64 entries, the NMS unit 8,390, the box
decoder 5,129, the line buffer 4,379 (of which about 2,500 are the slot scoreboard), and each 256-bit
SRAM wrapper about 1,000 with its output register, BIST multiplexer and collar. Depths 80 and 96 would
add about 2,300 and 4,900 cells.

Both depths are above the planned 50,000 instances before taps, timing repair and the clock tree, so
the smallest accepted depth, 48, is the one nearest the plan and became the default of ``dethead``.
Nothing was padded or removed to reach a size. At 48 the worst NMS pass measured by the bench is 1,149
cycles against 1,152 (48 squared over two) and the rank latency 4 cycles against 5, so the pass has
three cycles to spare and the IoU pipeline depth (21) must not grow.

The trial placement at 64 entries (``trial_placement_64.rst``) placed 76,260 instances, 52% above the
plan. That figure stands as a finding against the plan's size estimate.
