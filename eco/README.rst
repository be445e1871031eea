=========================
ECO patches of d2dcap
=========================

Releases 1.1 to 1.3 were ECOs on the routed layout of the release before, and releases 1.2 and 1.3
kept their changes to the sources as patches here. Since release 1.4 the tree's ``rtl/``,
``constraints/``, ``model/``, ``tb/`` and ``tests/`` hold those changes (both releases' patches
applied in order), and ``make`` lays the tree out from synthesis. The patches and the ECO scripts
stay as the record of those releases; neither the build nor CI runs them, and they apply to
release 1.1's sources, not to the tree's. They run at commit ``9a1e977`` (release 1.3), where
``make metal-eco``, ``make eco13`` and ``make signoff`` build and sign off releases 1.2 and 1.3
from release 1.0's layout:

.. list-table::
   :header-rows: 1

   * - release
     - patches, applied in this order
     - ECO at ``9a1e977``
   * - 1.2, metal-only on 1.1
     - ``rtl.patch``, ``tests.patch``
     - ``make metal-eco`` (``flow/metal_eco.tcl``, ``flow/spare_patch.py``), signed off by ``signoff/d2dcap_eco.toml``
   * - 1.3, functional on 1.2
     - those of 1.2, then ``1_3/rtl.patch``, ``1_3/tests.patch``
     - ``make eco13`` (``flow/eco13.tcl``, ``flow/eco13_patch.py``, ``flow/eco13_repair.tcl``, ``flow/eco13_finish.tcl``), signed off by ``signoff/d2dcap_1_3.toml``

Release 1.1's functional ECO on release 1.0 (``flow/functional_eco.tcl``, ``flow/netlist_patch.py``,
``flow/functional_finish.tcl``, ``flow/base_checkout.sh``) runs at the same commit (``make``).
``flow/metal_eco_sources.sh``, ``flow/metal_eco_wires.py``, ``flow/eco13_report.py``,
``tools/eco_cases_on_1_1.sh``, ``tools/eco_cases_on_1_2.sh``, ``tools/equiv/layout_names.py`` and
``tests/flow/spare_trial.tcl`` belong to those ECOs too. ``new_cases.txt`` and
``1_3/new_cases.txt`` name the cases that each release's test patch adds and that fail on the
sources of the release before it.

``open/g1_in_step_rtl.patch`` is the in-step fix of G1 that release 1.2 could not build from
spares; release 1.3's ``1_3/rtl.patch`` holds the fix that was built.
