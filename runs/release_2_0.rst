Release 2.0
===========

Release 2.0 adds the 1.2 GHz grade of release 1.1 (run record Speed grade 1.2 GHz) and keeps release 1.1 buildable beside it.

Commit ``b8de31c`` was cloned into a new folder with an empty build, and ``make signoff SIGNOFF_FLAGS=--release`` was run. It rebuilt and signed off the tile and the 1.0 top, ran the 1.0 checks and hand-off, applied the ECO, signed off the ECO level, ran the checks on the ECO layout, and then built both grade levels from synthesis in ``build/grade_1200``, signed off ``bank_tile_1200`` and ``ecmp_classifier_1200`` under the same bars and ran the project's checks on the grade's layouts. It took 115 minutes on 15 cores, with DRC draws of the grade's top sharing the machine for its first hour, and ended with:

.. code-block:: text

   SIGNOFF PASS bank_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_classifier: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ecmp_classifier_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bank_tile_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS ecmp_classifier_1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. list-table:: GDS of the run (sha256)
   :header-rows: 1

   * - Level
     - GDS
   * - ``bank_tile``, 1.0 and 1.1
     - ``1da6f2d194bd246f9f3a352c0075e4ad05c0d24ae64d233f3745c93e33f09651``, as in release 1.1
   * - ``ecmp_classifier``, 1.0
     - ``734603d314936f9f5c3e958106b91f95436af0e781ea84b234cced9dae2c2c63``, as in release 1.1
   * - ``ecmp_classifier``, 1.1 (ECO)
     - ``003c4fcfcb51137a011e3f040f95373920d625276fdbaac4135452b2bf87d52a``, as in release 1.1
   * - ``bank_tile_1200``
     - ``08fa2a9faa57bc3dee5914915abf1231b693ba27883ce10cf4b371148d31f9a8``, as in the working build
   * - ``ecmp_classifier_1200``
     - ``074e38b6406531f3591a09829ba8611d39e5ccbca6315a354282af7ee7ad9c3e``, as in the working build

The scripts that both releases use changed for the grade (settings, setup repair options, constraint and configuration names, the report and hand-off rules), and the three GDS of release 1.1 came out byte for byte as before.

Every project check passed on the layouts of both releases, and the make exited 0. The grade's sign-off figures, flat timing, IR drop and insert distribution came out equal to those of the working build, which the run record Speed grade 1.2 GHz gives. Under ``--release`` the record check compares each level's figures with runs/signoff.csv, so each level passes one check more than in the working runs with ``--record``.

DRC draws
---------

``make GRADE=1200 drc-draws-bank_tile drc-draws-ecmp_classifier`` ran on the working build, whose GDS of both grade levels is byte for byte that of the release run:

.. code-block:: text

   build/grade_1200/signoff/bank_tile_drc_seed1/report.json: drc pass, 45 windows, 25 of them new, 0 markers beyond a stock block's rules
   build/grade_1200/signoff/bank_tile_drc_seed2/report.json: drc pass, 45 windows, 16 of them new, 0 markers beyond a stock block's rules
   drc draws: 3 draws covered 86 of 224 windows (38.4%)
   build/grade_1200/signoff/ecmp_classifier_drc_seed1/report.json: drc pass, 429 windows, 279 of them new, 0 markers beyond a stock block's rules
   build/grade_1200/signoff/ecmp_classifier_drc_seed2/report.json: drc pass, 429 windows, 243 of them new, 0 markers beyond a stock block's rules
   drc draws: 3 draws covered 951 of 2145 windows (44.3%)

The other windows of both grade levels have not been checked by the deck.
