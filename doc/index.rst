.. ============================================================================
.. index.rst : Corvus-SF documents
.. ============================================================================

=====================
Corvus-SF documents
=====================

Corvus-SF is the granule-protection snoop and maintenance filter of a
server processor's home node. Its documents are listed below in reading
order.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Document
     - Contents
   * - Corvus-SF specification
     - Function, units and pipeline, memories, clocks, floorplan, clock
       tree, budgets between the levels, targets
   * - Corvus-SF interface
     - Ports, word formats, registers, ordering rules, partition ports and
       fixed latencies
   * - Corvus-SF protocol models
     - Model-checked world-change and pipeline protocols, decisions and
       counterexamples
   * - Corvus-SF constraints
     - Timing constraints by mode and the reasons for each exception
   * - Corvus-SF design review
     - Faults found in the plan, their fixes and the tests that cover them
   * - Corvus-SF integration notes
     - Hand-off views, reset and configuration, partner guarantees, clock,
       power and scan hookup
   * - Corvus-SF surviving mutants
     - Mutants that the bench does not catch at either level, and why
