Builds by content
=================

Every stage of the flow now depends on a stamp beside its database that holds
the hashes of its inputs and of the stamp before it (``flow/stamp.sh``). A
stamp is rewritten only when its content changes, so a build folder restored
under a fresh checkout, whose sources all carry new dates, is reused as it
stands.

Both cases were run on the routed databases of run route-3, with a fresh
clone of commit 4cfa0e9 whose ``build/`` was linked to the existing build
folder::

    $ make -n slice-gds slice-abstract top-gds
    make: Nothing to be done for 'slice-gds'.
    make: Nothing to be done for 'slice-abstract'.
    make: Nothing to be done for 'top-gds'.

With one blank line added to ``flow/final.tcl``, the same command listed the
slice's final stage, its GDS and views, and every top stage after synthesis,
since the top's floorplan reads the slice views::

    flow/final.tcl def2stream flow/abstract.tcl flow/floorplan.tcl
    flow/global_place.tcl flow/place.tcl flow/cts.tcl flow/global_route.tcl
    flow/route.tcl flow/route_repair.tcl flow/final.tcl def2stream

Synthesis, placement, the clock tree and the routes of the slice were not
listed. The same was shown earlier on the slice's synthesis and floorplan
alone: an edited floorplan script remade only the floorplan, and an edited
global placement script left synthesis and floorplan alone.

Stamps are written while make reads the makefile, so ``make -n`` writes them
too. After an edit that is tried with ``make -n`` and then reverted, the
stamps are newer than the databases and the next run remakes the stages,
although nothing changed. ``make -t`` on the same targets adopts the
databases in that case; it was used so once here. A change of any file of
the kit remakes everything, and tool versions are not hashed.
