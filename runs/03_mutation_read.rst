03 Bench on the RTL as the mutation run reads it
================================================

The first mutation run stopped before drawing any mutant, because the bench failed on the unmutated RTL as Yosys reads it, while it passed on the RTL in Verilator and in the simulator:

.. code-block:: text

   run test=workload of pme_tb does not pass on the RTL as Yosys reads it:
   BENCH FAIL at 62.5 ns: verdict seq 0, expected 1

The bench was run on a Yosys translation of each unit in turn.
Two units failed, ``pme_rule_lookup`` (the open-packet descriptor queue) and ``pme_result_regs`` (the ``RULE_DATA`` staging register).
Both wrote a register at a part-select with a variable offset, which Yosys read differently.
Both writes were turned into per-word writes with decoded enables (commit d7c2fd2), and all eleven runs then passed on the translation too.

The mutation run on commit d7c2fd2 then passed its bars, with six survivors listed in the README.
