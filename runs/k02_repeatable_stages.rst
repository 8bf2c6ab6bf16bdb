K02: every layout stage names the constraints that it reads
============================================================

Run R17 did not reproduce L02's partition, which had been laid out again in a
build folder that held earlier stages. L02's make log shows which stages ran
there: synthesis, the floorplan, then the clock tree, routing, the ECO, the
finish and the views. The scan swap, grid, scan stitch and placement stages
did not run. Every stage reads the level's SDC again (``load_stage`` in
``flow/common.tcl``), but only the floorplan's stamp named it. The SDC change
of ``e0a998c`` (scan outputs at 400 ps instead of 300 ps) redid synthesis and
the floorplan, which came out byte for byte as before, so the stamps of the
stages after them did not change and the folder kept a placement that had
been timed against the old constraints. The clock tree ran again only because
``flow/backend.tcl`` had changed in ``4b468d6``. The placement was therefore
not chance: it was the earlier commit's placement.

Reproduced on ``fc25a60``, partition only. A clean build to the views matched
R18's partition byte for byte (every stage DEF, ``final.v``, ``final.gds``,
the four timing views and the abstract). The folder was then emptied,
``4b468d6`` built in it, and ``fc25a60`` built on top. Synthesis and the
floorplan ran again and matched the clean build. The placement was
``4b468d6``'s (21,875 cells, 3,155.5 um2, setup +38.9 ps, against 21,902,
3,159.6 um2 and +42.6 ps clean), and every DEF from it on differed::

    same   synth.v, floorplan, scan_swap, pdn, scan_stitch
    DIFFER place, cts, route, eco, finish, final.v, pyu_part_slow.lib

Each layout stage now names the level's SDC and the sign-off's procs that it
sources (``SDC_PROCS``, ``/opt/signoff/sdc.tcl``),
and each stage of the top also names the partition's views, its fast view
included, and the partition's ``plan.tcl``, which the top's grid and scan
stitch read (``pyu_part_READS`` and ``pyu_top_READS`` in ``flow/flow.mk``).
The abstract stage and both synthesis stamps name the SDC's procs too. The
scripts do not change. With the change, the same experiment: the folder seeded
with ``4b468d6``'s SDC, ECO script and top settings (its outputs matched the
earlier ``4b468d6`` build byte for byte), then ``fc25a60``'s files put back
and ``make final-part views-part``. Every stage ran again, and every output
matched the clean build::

    same   synth.v, floorplan, scan_swap, pdn, scan_stitch, place, global_route,
           cts, route, eco, finish (DEF and odb), plan.tcl, chains.rpt, final.v,
           pyu_part_slow, _typical, _fast and _balance.lib, pyu_part.lef

A comment added to the partition's SDC and taken out again also redoes every
stage each time, and both builds end on the clean build's files (18 and 28
files compared with ``cmp``). The commands, in a build folder of its own::

    make final-part views-part                      # clean, copied to repeat_ref/clean
    F="constraints/pyu_part_func.sdc constraints/pyu_top_func.sdc flow/eco.tcl flow/settings/pyu_top.tcl"
    git checkout 4b468d6 -- $F                      # the seed's files, with the new rules
    rm -rf build/pyu_part; make final-part views-part
    git checkout HEAD -- $F; make final-part views-part
    cmp build/pyu_part/layout/STAGE.def repeat_ref/clean/STAGE.def   # each stage

An SDC edit now costs the whole partition (about 4 minutes at 4 threads)
where it cost synthesis and the floorplan before.

Not checked: the top. Its stamps now name the partition's views and plan at
every stage, but it was not laid out here, and the README's open item that
its placement changes by chance with its grid or the partition's views is
not touched by this. The platform's files under ``$FLOW_HOME`` are still
named by no stamp. No stage was found to read a leftover report, a
glob or the environment beyond its stamp: the ECO deletes its router report
before it runs, and synthesis removes its stage folder.
