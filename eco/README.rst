Functional ECOs
===============

These folders keep the functional ECOs of releases 1.1 and 2.1 as they ran. Release 2.0 and release 3.0 took each
change into the RTL and were laid out again, so neither the build nor CI reads these files.

Each ECO runs from a checkout of its own commit, where its files stand at the paths that its make include names
(eco/, flow/functional_eco.tcl, signoff/wus_eco.toml and tools/eco.mk):

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - folder
     - make include
     - change
   * - 1.1
     - d94a969
     - eco/release-1.1
     - tools/eco-1.1.mk
     - the arm check in front of ``apb_pslverr``, on the routed layout of release 1.0
   * - 2.1
     - e641afa
     - eco/release-2.1
     - tools/eco-2.1.mk
     - ``ARM_REFUSAL`` and the release in ``ID``, on the routed layout of release 2.0

The patches hold the RTL and bench changes, the ``.sv`` file the logic that the ECO adds, functional_eco.tcl the stage
on the routed database, and wus_eco.toml the sign-off configuration of the patched layout. runs/release-1.1.rst and
runs/release-2.1.rst record their runs.
