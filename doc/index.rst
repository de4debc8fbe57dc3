===============================
Callirrhoe-CTR documentation
===============================

Callirrhoe-CTR is the carrier and timing recovery front end of a six-channel
cable demodulator, hardened as the IHP SG13G2 block ``ctr``. The plan
(the specification) is the authority on widths, arithmetic and cycle behaviour.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - document
     - content
   * - `Callirrhoe-CTR carrier and timing recovery: plan <plan.rst>`_
     - the specification: function, pipeline, arithmetic, registers,
       latencies, floorplan and clocking
   * - `Design review findings <design_review.rst>`_
     - faults found in the plan and later, their fixes and the tests or runs
       that cover them
   * - `Callirrhoe-CTR ports and registers <interface.rst>`_
     - what is seen at the ports and registers, fully enough to verify from
   * - `Callirrhoe-CTR integration notes <integration.rst>`_
     - hand-off views, pins, power, constraints, reset, test and latencies
