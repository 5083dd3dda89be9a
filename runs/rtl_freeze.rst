RTL freeze
==========

The RTL is frozen at the commit that takes ``s_axis_tvalid`` off the clock-gate enables of the
``axis_in`` port slice, the one that adds this record. From then on an RTL change needs a reason from a
report, a review or a failing test, and the commit that makes it names that reason.

Changes that the first full runs called for
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - change
     - called for by
   * - The unused ``scan_lockup`` module was removed. The chain stitching adds the lockup latches to the
       database and nothing instantiated the module.
     - structure of the design files, while the stitching was written
   * - The ``main`` and ``skid`` clock gates of the ``axis_in`` port slice open on a free entry whether
       or not a beat arrives, and the valid flags record what was taken. ``s_axis_tvalid`` no longer
       reaches a gate enable.
     - the clock-gating setup checks of the second run after global routing, read with OpenSTA at the
       slow corner: ``u_axis_in.u_main_gate.u_icg/ENA`` -43.7 ps and ``u_axis_in.u_skid_gate.u_icg/ENA``
       -26.3 ps. The port arrives 425 ps after the mean clock, the gates are clocked 177 ps before it,
       and the path crossed 280 ps of logic and wire from the west edge.

The bench (all nine runs) and the four-state reset check passed on the changed RTL before the freeze.

Checks that asked for no change
-------------------------------

On the globally routed database of the second run, with its chains and trees, ``signoff --only
crossings,structure`` passed: ``crossings`` once the schemes were listed (the core and
configuration clocks related, the BIST handshake synchronized, seed, mask and results qualified by it,
and the test-mode holds and the TAP reset as ``other`` with their reasons), and ``structure`` with
its 256 lockup latches, 38 constant outputs and 4 unread inputs listed. Coverage is 100% of lines and branches.
Equivalence, gate-level simulation and the routed timing come from the whole sign-off run, which is
recorded in ``runs/first_pass.rst``.

Changes after freeze
--------------------

.. list-table::
   :header-rows: 1

   * - change
     - called for by
   * - Both reset synchronizers take the pin at D, every ``u_gate_*`` takes the synchronized reset of
       its port's domain, and ``cfg_regs`` decides on the core's reset from one flop (design review
       R11, R12). Its record is the reset-change record beside this one.
     - the sixth run's setup report on the five AXI4-Lite ready and valid outputs (-65.1 ps at SS), and
       the reading of the reset logic that followed it
   * - ``box_decode`` leaves out of its registers the bits that are 0 in every reachable state: the
       low three bits of ``frame_width`` and ``frame_height``, and the low two bits of the centres
       ``e1_cx``, ``e1_cy`` and their copies and of the room and excess differences (design review
       R13). The full-width values are wires with zeros appended.
     - the ``rtl`` check of the seventh and eighth runs, which failed in the two sign-off runs that
       read the RTL optimised and passed in the two that did not, on the same blocks. The eighth run's
       record gives the trial on a floorplan database, in which the ordinary check proved 12,832 of
       12,832 registers against 12,864 of 12,877 before.
   * - Release 1.1, the first ECO on release 1.0. Each of the two ``reset_sync`` wrappers of the top
       gets a third stage ``u_third``, which roots its domain's reset tree, so every flop of a domain
       enters and leaves reset one edge later. Copies of the third stage (``reset_copy``) beside the
       handshake gates drive the gates' reset inputs, and the view of the core reset in ``cfg_regs``
       stays a two-flop ``sync_2ff`` fed by the root (design review E1 to E5). The change is a patch
       applied to a copy of the 1.0 sources and a layout script on 1.0's routed database, and the
       1.0 sources are unchanged.
     - ``make handoff-compare`` on the ninth run's views. The models read the hold of the gated
       outputs 176.5 ps (``m_axis_tvalid``) and 174.6 ps (``s_axil_wready``) better than flat timing
       at SS, and 97.8 ps (``s_axil_wready``) better at FF. A model has one clock-to-output arc per
       edge, from the late path, which at these outputs started at the reset synchronizer and ran
       through the reset net's buffer tree (read on the seventh and ninth runs), while the early path starts at
       the handshake register.

The bench (all nine runs, 14 of 14 items, same figures) and the four-state reset check passed on the
``box_decode`` change before the ninth run. The ninth run is the first from synthesis with it. No
result of the bench or the four-state reset check on the patched RTL of release 1.1 is recorded here.
Those results belong to the first ECO's record, which has not been written yet.
