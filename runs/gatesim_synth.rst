Gate-level bench on the synthesized netlist
===========================================

``signoff run signoff/goldsinny_nnc.toml --only size,gatesim`` on commit 57893d8, with the synthesized netlist of run :doc:`place_h8_2` (51,513 cells). The routed netlist does not exist yet, so the final half of ``gatesim`` stopped with an error and is not counted here.

.. code-block:: none

    PASS  size         2 of 2 items passed, 36 s
            note: the design has 48996 of the 104000 cells planned
    ERROR gatesim      9 of 10 items passed, 156 s
            error final/build: files.odb: there is no file build/flow/6_final.odb

Every one of the nine bench runs passes on the synthesized netlist from three random starts and from all ones (``synth/test=workload`` and the others: "passes from seed1, seed2, seed3, ones"). The bench checks the latency of 32 cycles on every crossing, so the fixed latency holds at gate level on the synthesized netlist. The same check on the routed netlist is still open.
