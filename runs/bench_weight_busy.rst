Lost reset of WEIGHT_BUSY
=========================

A lost reset of ``weight_busy`` in the configuration registers (``rtl/cfg_regs.v`` line 204, the
assignment in the reset branch of the write handshake removed) passed every bench run. A
configuration reset that loses a WEIGHT_CMD response leaves the flag set, and the bench's next access
after every such reset was a write, whose response clears it before any read of STATUS. The commit
sweeps of the ``resets`` run now read STATUS after each step, before the next write, and require 0
with OKAY.

Each run below is ``signoff run signoff/dethead.toml --only design,bench`` (with ``lock`` in the
working checkout), with the fault applied to a clone where the table says so.

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - result
   * - ``1b2f249``
     - with the fault
     - bench 14 of 14, the fault survives
   * - ``ce02a7c``
     - with the fault
     - bench 13 of 14, the ``resets`` run fails
   * - ``b0c56a2``
     - with the fault
     - bench 13 of 14, the ``resets`` run fails
   * - ``b0c56a2``
     - as committed
     - lock, design and bench pass

.. code-block:: text

   PASS  bench        14 of 14 items passed, 398 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow

   FAIL  bench        13 of 14 items passed, 353 s
           fail run/test=resets,seed=8,verilator+rand+reset+2: BENCH FAIL at 49321.308 ns: STATUS reads
           00000010 (WEIGHT_BUSY 1) after the commit with configuration reset at step 0, expected 0

With ``ce02a7c`` the run fails at steps 0 to 5, 7, 9, 11, 13 and 15 of the configuration-reset sweep
and at steps 0 to 5, 7, 9 and 11 of the both-resets sweep, where the bench stops at its twentieth
error. On even steps from 6 the B response is taken before the configuration side enters reset, and a
core reset alone lets the commit's own response clear the flag, so those steps do not show the fault.

On the RTL as committed, ``--only lock,design,bench,coverage,mutants`` with the bench of ``ce02a7c``
passed all five in the working checkout in 14 min 52 s, with coverage at 100% of lines and branches and
30 of 30 and 20 of 20 mutants caught. The ``resets`` run ends at 191,373 ns against 190,933 ns
before, 466 core cycles more. The nine runs took 32.3 s in all in a bench-only run, and 40 s to 50 s
in runs beside other work, over the 40 s that the bench aims at.
