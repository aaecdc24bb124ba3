ECO scripts and patches of earlier releases
===========================================

The later releases carry these changes in their RTL and build their layouts
anew, so no make target or CI step of this tree reads the files here. They
are kept as the record of how the two metal-stage releases were made. Each
folder is a byte copy of the ``eco/`` folder of the commit at which it runs;
its paths (``eco/...``) and its make rules hold only in a checkout of that
commit, where ``make signoff`` includes it.

.. list-table::
   :header-rows: 1

   * - Folder
     - Release
     - Runs at commit
     - What it does
     - Record
   * - ``release_1.1/``
     - 1.1, ECO 1 on release 1.0
     - 6d8d9a7
     - Patches for the RTL, testbench, model and design file, the script
       that takes the logic cones of the registers listed in
       ``registers.txt`` from a synthesis of the patched RTL into release
       1.0's routed database, and the placement and routing of those cells.
     - Release 1.1 record, ECO 1 record
   * - ``release_2.1/``
     - 2.1, ECO 2 on release 2.0
     - c0ff300
     - Patches for the RTL, testbench and design file, the spare-cell
       mapping (``map_spares.py``, ``patch.txt``), the metal-only edit, route
       and finish on release 2.0's final database, the DEF splice, the
       AHB timing report and the GDS comparison.
     - Release 2.1 record, ECO 2 record

Release 5.2 was made by a full layout run, not an ECO, so it adds no
folder here.
