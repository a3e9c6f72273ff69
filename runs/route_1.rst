Global route of the first tree (route_1)
========================================

``flow/global_route.tcl`` in its first form on the cts_1 database, run with ``FLOW_DIR=build/backend/cts_1`` on 4 threads. Pin access took 12 minutes, and the router stopped in its third overflow iteration:

.. code-block:: none

    [WARNING GRT-0281] Net scan_en has a large fanout of 7174 terminals.
    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (78, 34) usage=65535 limit=3400

``scan_en`` still drove all 7,173 scan flop and clock gate test inputs from its port, with a slew of 55 ns. The func SDC holds it at 0 by case analysis, and the resizer leaves a net with a constant alone, so neither repair in placement nor the one after the tree buffered it. The shift mode, which times it, would have failed on slew and capacitance too.

The fix, in the global route stage of the next run, lifts the case analysis, runs ``repair_design`` and sets it again before legalization. A trial on the cts_1 database inserted 295 buffers in that one net and left ``scan_en`` with 13 pins. The buffering belongs in placement, where the other broadcast nets are repaired, and can move there with the next change to that stage.
