Power grid trial on the fourth run's database
=============================================

The fourth run's sign-off read 55.4 mV (7.91%) of static drop on VDD and 34.9 mV (4.98%) on VSS,
against 2.4%, both at the power pin of ``u_payload_store.u_p0`` in the southeast corner. The worst
standard cell beside it dropped 31.2 mV.

Each variant below was built with pdngen on the fourth run's final database, after its supply wires
and pins were removed, and OpenROAD's ``analyze_power_grid`` was run with that run's instance powers
(85.4 mW of it in the 13 SRAMs) and the bump feed points of the variant. Signal wires stayed as
routed, so these figures are estimates. The sign-off figures come from the next whole run: 14.15 mV (2.02%) on VDD and 8.97 mV
(1.28%) on VSS in the sixth run (``sixth_run.rst``).

Where the drop is
-----------------

With one group of layers at a time set to almost no resistance, the grid as built read:

.. list-table::
   :header-rows: 1

   * - layers without resistance
     - worst VDD drop
     - worst at
   * - none (reproduces the sign-off figure)
     - 55.4 mV
     - ``u_p0`` power pin
   * - M8, M9 and V8
     - 16.0 mV
     - a clock buffer at (50.5, 160.7)
   * - M5 to M7 and V5 to V7
     - 18.7 mV
     - the same clock buffer
   * - M1 to M4 and V1 to V4
     - 26.3 mV
     - ``u_p0`` power pin

No single group holds the drop. The M8/M9 mesh (1.6 um pairs every 12.5 um on M8 and every 25 um on
M9) is the largest part. The SRAMs' M4 supply stripes are 96 nm wide and were crossed by an M5 pair
only every 5.4 um. The row at y = 160.65 um, the last one below the weight SRAMs, had no via from its
M2 rail to M5, since the core straps ended at the 2 um halo, 5 nm short of the via's enclosure.

Variants
--------

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - fourth run, rebuilt with six cut rows in the M5 to M8 stacks (commit ``7eb5280``)
     - 66.1 mV (9.44%)
     - not run
   * - M9 2 um pairs every 6.25 um, fed on one strap a bump
     - 45.6 mV (6.52%)
     - not run
   * - the same, fed on the two straps of the bump's rail under its 16 um pad
     - 43.1 mV (6.16%)
     - not run
   * - and M8 2 um pairs every 12.5 um
     - 40.5 mV (5.79%)
     - not run
   * - and M8 2 um pairs every 6.25 um
     - 19.8 mV (2.83%)
     - not run
   * - and the SRAM grid's halo at 1 um
     - 19.4 mV (2.78%)
     - not run
   * - and M5 pairs over the SRAMs every 2.7 um
     - 15.9 mV (2.27%)
     - 8.5 mV (1.22%)
   * - and M5 pairs over the SRAMs every 1.35 um (committed, ``53af4f9``)
     - 14.3 mV (2.04%)
     - 8.5 mV (1.22%)
   * - M6 straps added over the SRAMs (not kept)
     - 23.4 mV (3.35%)
     - not run

The committed grid, from the analysis log:

.. code-block:: text

   Net              : VDD
   Total power      : 9.78e-02 W
   Supply voltage   : 7.00e-01 V
   Average IR drop  : 2.79e-03 V
   Worstcase IR drop: 1.43e-02 V
   Percentage drop  : 2.04 %

The six cut rows that keep the M6 landings under 640 nm (M6.W.2) cost 10.7 mV on the old mesh and
0.4 mV on the filled one. With the committed grid the worst standard cell drops 10.8 mV, and the worst
points are the two southeast SRAMs. The rebuilt grid has no M6 via shape over 0.64 um.

Not checked
-----------

The filled M8 doubles the M5 to M8 stacks, whose M6 and M7 landings take routing tracks, so detailed
routing time and congestion on M6 and M7 may change. DRC of the new mesh, the drop at the power of a
new run and current density were not checked here.

The drop is read with each SRAM at its Liberty power plus the figure that the locked limits add to it
(6, 3 and 1.5 mW), 85.4 mW for the 13 macros. The specification takes the macros at 6, 3 and 1.5 mW
alone, 46.5 mW in all, so the figures above overstate the SRAM currents.
