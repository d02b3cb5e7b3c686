Functional ECO
==============

A change after release 1.0 is made on the routed 1.0 database of the top, so that the
tiles and every 1.0 stage keep their inputs and ``make signoff`` still rebuilds the
release. The change itself is kept here as patches.

Patches
-------

Each patch is a unified diff against the repository root, as ``git diff`` writes it (``a/``
and ``b/`` prefixes, applied with ``-p1``). It may change files under ``rtl/``, ``tb/`` and
``model/`` and nothing else. The ECO of release 1.1 applies ``eco/timeout.patch`` to a copy
of those trees in ``build/eco/src``, and revision A1 applies it and then
``eco/a1_stash_high.patch`` (``ECO_PATCHES_a1`` in ``eco/eco.mk``). The repository's own
files are never changed. A
patch that touches a source of the tile (the package, ``rtl/lib`` or ``rtl/tile``) is
refused, because only the top is edited. A new RTL file also has to be listed, by hand, in
the ECO level's design file (``designs/ecmp_classifier_eco.json``).

Steps
-----

``make eco`` runs these steps, each redone only when the content of its inputs changes:

1. The patches are applied (``build/eco/patched`` lists the changed files).
2. The top is synthesized from the copy with the project's own recipe and constraints
   (``build/eco/synth``).
3. ``scripts/eco_diff.py`` compares the routed 1.0 netlist with the new synthesis, endpoint
   by endpoint (register and macro inputs, output ports). Each net gets a key for its
   function: an exact truth table where it depends on 14 leaves or fewer, and otherwise a
   key over its inputs' keys with AND and OR trees flattened. Deeper nets are also
   simulated in both netlists on the same 2,048 random words at their shared leaves, and
   a new net whose signature equals or inverts that of a database net is proved equal to
   it by the SMT solver z3 on the two cones. Where a changed endpoint's new logic has a
   net whose key is already in the database, or that is proved equal to one, that net is
   used (through an inverter where it is the complement), and the rest of the cone is
   copied from the new synthesis. An endpoint whose new logic is proved equal to its old
   logic is left alone. Registers keep their names and new registers take theirs from
   synthesis. A new clock gate joins the clock leaf of the nearest old gate and takes
   its test enable from that gate's scan_en net, and the new gate's flops hang on its
   output. Only endpoints in the modules whose files the patch changes are edited.
   Others that differ in structure alone are left as they are, and sign-off's
   equivalence checks prove the whole ECO netlist.
4. ``flow/ecmp_classifier/eco.tcl`` applies the edit to ``6_final.odb`` of the top, sweeps
   the cells left without a load and checks that no logic cell is left without one. New
   flops are swapped for their scan twins and a new clock gate takes the cell of an old
   gate on its clock leaf. Fill and decaps are taken out, and the new cells are placed
   with every other cell locked. Each new flop then goes into the scan chain just ahead
   of the nearest chained flop of its own clock, so that it stays in that clock's part of
   the chain, and no chain takes more than an even share.
   Timing is repaired on placement parasitics with the old cells dont-touch, any old cell
   that repair pushed aside is put back, the rows are filled again and the touched nets
   are routed incrementally. The result is saved as ``5_2_route`` in ``build/eco/flow``,
   with the chain list ``scan_chains.txt`` in the 1.0 stitch stage's format beside it.
5. The 1.0 finish stage runs unchanged on that folder, and the GDS is merged with the
   tile's as for 1.0.
6. The top's view stage writes the abstract and the timing views at SS, TT and FF from
   the ECO layout (``make eco-views``), one corner a session. The abstract is that of 1.0.

``make eco-equiv`` runs the project's equivalence job on the ECO netlist against the
patched RTL, with the tile as a black box, ``scan_en`` held at 0 and the scan outputs left
out, and the stages of the patched synthesis as hints (EQUIVALENT in 9 s). Without the
hints it paired no registers of the routed netlist and gave no answer. ``make
check-eco-equiv`` runs the same job on a copy with the inverter that drives ``res0_valid``
turned into a buffer, which must fail. ``make eco-equiv-synth`` proves the patched
synthesis equal to the patched RTL.
``make signoff-eco`` runs the sign-off of the ECO level (``signoff/ecmp_classifier_eco.toml``),
which reads the patched copy through ``designs/ecmp_classifier_eco.json``.

``make handoff`` delivers release 1.1: the tile's 1.0 folder and the top's folder from the
ECO layout and views, with the hand-off constraints written on the ECO layout (integration
notes, section Hand-off views). ``make check-eco-diff`` shows that the difference refuses
a netlist that it cannot read.

Limits
------

* A simulated match that the solver does not prove within 2 s is dropped, and its cone is
  copied. On the time-out patch this left 864 cells to add for a synthesis change of
  367 cells (2,764 before the simulated matches were added).
* New flops are stitched by distance alone, without the leaf order of the 1.0 clock tree
  stage, so a new scan hop can cross clock leaves and take hold buffers.
* Where the incremental detailed route does not close, the stage takes out every signal
  wire and routes the whole top again. That keeps the router clean but lets every net
  move, and the bound on rerouted nets then fails. It was needed only while the new cells
  were placed at the centre of the tiles they connect to.
* Repair on the routed layout (extracted parasitics) is left out, because it moves locked
  cells. Setup is repaired on placement with a 45 ps margin instead.
* Fill and decaps are placed anew over the whole top, so the base layers change
  everywhere. Sign-off's frozen placement does not count fill.

Revision A1
-----------

Revision A1 (release 2.2) is a metal-only change of the routed A0 top, made with
``make BASE=a0 ECO_NAME=a1``, which points the ECO folder at ``build/a0/a1``. The grade's
synthesis keeps its own copy of the sources in ``build/a0/eco``. The steps above are the same
but the layout step, which takes no cell from synthesis:

1. The patches are applied and the top is synthesized from the copy. The synthesis gives the
   sign-off its netlist for the equivalence check, and the layout takes nothing from it.
2. ``flow/ecmp_classifier/spare_eco.tcl`` reads the routed A0 top and the mapping file
   ``eco/a1_stash_high.spares``. It checks that every tapped net has the driver that the file
   names, that every spare is fixed and unused (each input on its own tie net, each gate
   output open), joins the pins, takes the wires off the cut tie nets and routes the changed nets
   incrementally on M2 and M3, through the hook ``route_nets_on_layers`` in ``tools/``. It
   stops on a router violation, a wiring fault or a cell added, moved or resized, and writes
   ``spares_used.txt`` and ``eco_nets.txt`` beside its database.
3. The finish stage, the GDS merge with the A0 tile and the views run as for the ECO of 1.1.

``make BASE=a0 a1-signoff`` builds A1, runs the sign-off of ``ecmp_classifier_a1`` and the
checks of the ECO layout, and adds the mask list (``scripts/mask_list.py``), the spare report
with the used list, the paths through the used spares (``scripts/spare_paths.tcl``), the bench
run ``stash_high`` on the final netlist and the hand-off of release 2.2. ``make BASE=a0
signoff`` runs it after the A0 base. The bad copies of the patched RTL, one for each term of
the bit, run in ``make BASE=a0 check-a1-bench-cases`` and in CI.
