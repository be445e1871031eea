=================================
Release 1.2: the metal-only ECO
=================================

Release 1.2 is a metal-only ECO on the final layout of release 1.1. The tree's ``rtl/``,
``constraints/``, ``model/``, ``tests/``, ``tb/`` and ``design.json`` stay those of release 1.1,
so that ``make`` builds 1.1's database, and 1.2's changes to them are the patches here, which
``flow/metal_eco_sources.sh`` applies to a copy in ``build/metal_eco/src``:

.. list-table::
   :header-rows: 1

   * - patch
     - holds
   * - ``rtl.patch``
     - the RTL fixes of G1 to G4 (``doc/design_review.rst``) and the constraint of the new crossing
   * - ``tests.patch``
     - the model, the unit benches, the top-level bench (restructured for its compile time), the
       regenerated cases and ``design.json``

``tests.patch`` alone on 1.1's sources shows each new case failing: ``tools/eco_cases_on_1_1.sh``
runs the test scripts that hold the cases named in ``new_cases.txt`` and fails unless each of
them fails there. ``make metal-eco`` builds the ECO (``flow/metal_eco.tcl``), and
``signoff/d2dcap_eco.toml`` signs it off.
