Metal-only ECO procedure
========================

Register revision 2 was released in 1.1 (commit fe0850c) as a metal-only ECO on
the base top: an RTL and testbench patch, a gate-level patch of spare gates, an
ECO stage on the routed database, and proofs against the base. The sources now
carry revision 2 in their RTL, model, testbench and vectors, as a new base
implementation takes its ECO into the RTL, and both levels are built from them.

The files stay here as the procedure of the next metal-only ECO. They are
written for revision 2, so most of their targets no longer run on main.

What runs on main
-----------------

``make spares-lane_tile spares-lamego_trig spares-bad``
    The distance from every register to a spare of each kind at each level,
    and the check failing on its bad inputs. In ``make ci``.

``make eco-instances-bad eco-gds-layers-bad``
    The component comparison and the GDS layer comparison, each failing on an
    edited copy of the base top (one cell moved and one added; one standard
    cell moved; one shape on a layer that the kit does not name). They keep the
    two checkers proven for the next ECO. In ``make ci``.

What no longer runs on main, and why
------------------------------------

``make rev2-src`` and everything built on it: ``rev2-bench``,
``rev2-bench-bad``, ``rev2-function``, ``rev2-synth``, ``rev2`` (the ECO stage,
its GDS and picture), ``rev2-route-check``, ``equiv-rev2`` and
``equiv-rev2-bad``
    ``eco/rev2/function.patch`` turns the revision 1 sources into revision 2.
    The sources are revision 2 now, so ``patch --forward`` finds every hunk
    already applied and ``rev2-src`` stops. The gate-level patch
    ``eco/rev2/patch.tcl`` also assumes a base netlist of revision 1, which no
    longer exists on main.

``make eco-instances eco-gds-layers``
    They compare the ECO layout under ``build/rev2/`` with its base, and no ECO
    layout is built on main.

``signoff/lamego_trig_rev2.toml``
    The sign-off configuration of the ECO top reads the patched copy's
    description ``build/rev2/design.json``, which ``rev2-src`` no longer makes.
    Its last run is the release run of 1.1 (runs, record 18).

All of them run at commit fe0850c, where the sources are revision 1.

The next metal-only ECO
-----------------------

1. Write the function change as a patch against the sources of the released
   commit, in a folder of its own (``eco/rev3/function.patch``), with its
   vectors and directed checks; point ``eco/source.mk`` at it and run the
   testbench on the patched copy (``rev2-bench`` shows the form).
2. Synthesize the patched RTL and copy the changed registers' input cones into
   a gate-level patch of spare gates (``eco/rev2/patch.tcl`` shows the form:
   a new D is the old D XOR a condition built from register outputs).
3. Run the ECO stage (``eco/rev2/layout.tcl``) on the released top's routed
   database: nearest free spare, reroute of the changed nets only, the check
   that no cell was added, removed, moved, resized or swapped, extraction and
   the patch paths' slack at SS and FF in both modes.
4. Prove the ECO netlist equal to the patched RTL, every cell equal to the
   base, and the GDS equal to the base up to M1, and sign the ECO top off with
   its own configuration that freezes ports, clock tree, placement, pins,
   pin order and outline.

The specification's sections ECO readiness and Metal-only ECO give the spare
sets, the reserve of setup at the register file's read data, and the steps for
a tile ECO.
