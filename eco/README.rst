=========================
ECO patches of d2dcap
=========================

The tree's ``rtl/``, ``constraints/``, ``model/``, ``tests/``, ``tb/`` and ``design.json`` stay
those of release 1.1, so that ``make`` builds 1.1's database. The later releases are ECOs on the
final layout of the one before, and their changes to the sources are patches here, which
``flow/metal_eco_sources.sh`` applies in order to a copy of the tree:

.. list-table::
   :header-rows: 1

   * - release
     - patches, applied in this order
     - copy
     - ECO
   * - 1.2, metal-only on 1.1
     - ``rtl.patch``, ``tests.patch``
     - ``build/metal_eco/src``
     - ``make metal-eco`` (``flow/metal_eco.tcl``), signed off by ``signoff/d2dcap_eco.toml``
   * - 1.3, functional on 1.2
     - those of 1.2, then ``1_3/rtl.patch``, ``1_3/tests.patch``
     - ``build/eco_1_3/src``
     - ``make eco13`` (``flow/eco13.tcl``), signed off by ``signoff/d2dcap_1_3.toml``

In each release, ``rtl.patch`` holds the RTL fixes and the constraints that they need, and
``tests.patch`` the model, the unit benches, the top-level bench, the regenerated cases and
``design.json``. A release's test patch alone, on the sources of the release before it, shows each
of its new cases failing: ``new_cases.txt`` (1.2, ``make eco-cases-on-1-1``,
``tools/eco_cases_on_1_1.sh``) and ``1_3/new_cases.txt`` (1.3, ``make eco-cases-on-1-2``,
``tools/eco_cases_on_1_2.sh``) name the test script and the start of the line that reports each
case, and the check fails unless each of them fails there. The make variables
``ECO13_RTL_PATCH``, ``ECO13_TESTS_PATCH`` and ``ECO13_NEW_CASES`` name 1.3's files, so that a
patch can be tried from elsewhere before it lands here.

``open/`` keeps the in-step fix of G1 that release 1.2 left for a functional ECO, as 1.2 left it;
``1_3/rtl.patch`` holds the fix that release 1.3 builds.
