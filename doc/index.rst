dsplane
=======

``dsplane`` is the depth-stencil plane split and merge unit of a GPU memory partition.
It turns packed depth-stencil tiles into separate depth and stencil planes and back,
and it is built flat on ASAP7 at 1.40 GHz, one instance in each of the 16 partitions.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - `Specification <spec.rst>`__
     - the plan: operation, sizes, floorplan, clocking, power, timing budgets and
       verification
   * - `Interface specification <interface.rst>`__
     - everything seen at the ports and registers, the contract for the testbench
   * - `Unit boundaries <units.rst>`__
     - the RTL modules and the signals between them
   * - `Design review <design_review.rst>`__
     - the findings of the plan review, their fixes and what covers them
   * - `Integration notes <integration.rst>`__
     - what the partition provides and receives: pins, clocks, resets, budgets, power
       and the hand-off views
