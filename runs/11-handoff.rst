Hand-off views
==============

``make handoff`` ran once in a clean clone of commit ``75cba7e``, whose layouts of both levels had been
built there from commit ``13f296c`` (run i3 of record 10; the commits in between change documents and
the picture targets only). With the layouts in place it took 48 s of wall time at four threads and
wrote 17 files and their manifest into ``build/handoff/``:

.. list-table::
   :header-rows: 1

   * - Level
     - Files (bytes)
   * - ``amc_slice``
     - GDS (118,531,116), LEF (181,084), Liberty SS (2,993,237), TT (3,050,084) and FF (2,971,846),
       netlist (9,576,082), SPEF (147,958,771), SDC (2,577)
   * - ``wragby_amc``
     - GDS (400,456,500), LEF (426,454), Liberty SS (5,863,174), TT (5,768,848) and FF (5,756,124),
       netlist (17,833,853), SPEF (374,654,726), SDCs of ``func`` (2,550) and ``shift`` (1,596)

Each Liberty corner was written in a session of its own, from the SDC without its port driver. The
view check held each level's LEF and Liberty views to its final DEF before the manifest was written::

   check_views: build/flow/amc_slice/amc_slice_final.def: amc_slice, die 162.054 x 272.160 um, 1113 pins
   PASS check_views amc_slice: 1113 pins, 3 Liberty views
   check_views: build/flow/wragby_amc/wragby_amc_final.def: wragby_amc, die 770.418 x 385.290 um, 2337 pins
   PASS check_views wragby_amc: 2337 pins, 3 Liberty views
   handoff_manifest: 17 files of commit 75cba7e in build/handoff/MANIFEST.tsv

``make check-views-selftest`` showed the check failing on copies of the slice's views with a LEF pin
renamed (``no pin clk``), the LEF's width changed and a Liberty pin renamed (``no pin or bus clk``), on
the layouts of commit ``27c0d98``. ASAP7's extraction rules hold one RC set, so one SPEF a level serves
all three corners.

Not done: ``make signoff`` from a clean checkout (both levels rebuilt, both whole sign-off runs and the
project's checks); the top's whole sign-off takes about four and a half hours and was not run on this
layout. No release was made.
