Reset synchronizers and handshake gates
=======================================

The sixth run left five setup failures of -65.1 ps at SS, in func and mbist modes, on the AXI4-Lite
ready and valid outputs (``signoff`` slack, output_setup). Each ran from the raw ``cfg_rst_n`` pin
through the AND2 of its ``u_gate_s_axil_*`` cell to the port. The output delay of half the
configuration period and the 943 ps bound on reset-pin paths leave nothing for a gate, so no layout
could close them. The raw pin also opened the ports two edges before ``cfg_regs`` left its
synchronized reset, and the two stream gates took the raw ``core_rst_n`` in the same way.

Reading the reset logic for that fault gave two more. ``reset_sync`` asserted through the
asynchronous set and reset pins of its flops, while every flop behind it uses the reset
synchronously, so a pin falling close to an edge could clear some flops of a domain on that edge
and not others. ``cfg_regs`` sampled the core's synchronized reset in three places (its own
``sync_2ff``, the response code of a commit and the frame events), which could disagree in a cycle.

Fix
---

``reset_sync`` now takes the pin at the D input of its first flop, and both flops keep their set
and reset tied high, so each domain enters and leaves reset on one timed edge. They stay
DFFASRHQNx1 cells, which the scan swap leaves out of the chains. Every ``u_gate_*`` takes the
synchronized reset of its port's domain. ``cfg_regs`` takes every decision on the core's reset from
the output flop of its ``sync_2ff``, and the frame toggles pass two flops before their compare, so
the change that a core reset makes to them is masked. The minimum reset lengths are now 7 core
cycles and 3 configuration cycles. The reset-pin bound in the SDC is unchanged and now ends at the
synchronizers' first flops, and the crossing entry for the two resets gives the new structure.

Checks
------

Synthesis ran with ``make synth WORK=build/rtl_reset/flow NUM_CORES=2``. OpenSTA on that netlist in
func mode at SS, with ideal clocks and no wires, gives these gate paths:

.. code-block:: text

   Startpoint: u_cfg_reset_sync.u_second (rising edge-triggered flip-flop clocked by cfg_clk)
   Endpoint: s_axil_awready (output port clocked by cfg_clk)
   s_axil_awready (output)               915.00  346.24  568.76 (MET)
   s_axis_tready (output)                490.00  265.71  224.29 (MET)
   m_axis_tvalid (output)                535.00  265.71  269.29 (MET)
   u_cfg_reset_sync.u_first/D (DFFASRHQNx1_ASAP7_75t_R)  908.08    3.14  904.94 (MET)

``signoff run`` with ``--only crossings`` on the same netlist, through a copy of the configuration
whose files point at it:

.. code-block:: text

   reset/core_rst_n pass 2 crossings
   unlisted/func pass 0 crossings with no [[crossing]] entry
   unlisted/mbist pass 0 crossings with no [[crossing]] entry
   unlisted/shift fail 1776 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to
   u_cfg_reset_sync.u_first (core_clk), ...

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - AXI4-Lite gate outputs, setup at SS
     - -65.1 ps (sixth run, routed)
     - +568.8 ps (synthesis netlist, ideal clocks, no wires)
   * - reset pin endpoints
     - set and reset pins of both synchronizer flops, and seven gates
     - D of each synchronizer's first flop
   * - ``reset/core_rst_n`` crossings
     - 4 (sixth run)
     - 2
   * - minimum reset, core and configuration
     - 8 core and 4 configuration cycles
     - 7 core and 3 configuration cycles

``make xcheck`` passes and ``make xcheck-fault`` still reports unknown outputs, both with
``XCHECK=build/rtl_reset/xcheck``.

Open
----

The shift mode failure comes from searching a netlist without scan chains. On the sixth run's final
netlist that mode only shifts the chains and was not searched, so the crossings check must be read
again on the next layout. The gate-output slack with real clocks and wires is also left to that run.

The bench (``--only lock,design,bench``) was run twice while its reset run was being rewritten. The
first, on the earlier bench, failed the ``axil``, ``resets`` and ``tap`` runs on monitors that
expected the handshake outputs low from the cycle in which the pin falls. A private copy of that
bench with the monitors moved to the synchronized resets passed ``axil`` and ``tap``, and its
``resets`` run failed only where a commit answered OKAY more than two core cycles after the pin
fell. An OKAY needs ``wgt_ack``, which rises only on an edge outside reset on which the macro writes
the word, and the word survives the reset, so that answer is right.

The second run, on the bench as rewritten at that time, passed 13 of 14 runs. Its ``resets`` run
failed with 16 errors: ``irq`` still high three configuration cycles into ``cfg_rst_n`` (the new
scheme clears it at the third edge and the bench has since moved that check to the fourth), seven
commits answered OKAY with ``BREADY`` held (odd steps 3 to 15, timed at the B handshake, which the
held ``BREADY`` puts after the reset), and AWREADY and ARREADY high without their valids at 47.29, 47.33, 58.37 and
58.41 us. The last were not traced to a cause.

.. code-block:: text

   FAIL  bench        13 of 14 items passed, 264 s
   BENCH FAIL at 19588.468 ns: irq still high three configuration cycles into cfg_rst_n
   BENCH FAIL at 35076.350 ns: commit answered OKAY 24.618 ns after core_rst_n fell (step 3)
   BENCH FAIL at 47286.264 ns: awready without awvalid and wvalid
   BENCH FAIL at 47286.264 ns: arready without arvalid
