Stage keys
==========

Up to release 1.0, make's own rules followed content stamps, but the ORFS
stages inside them followed file dates. A fresh checkout gave every file a new
date, so a kept ``build/`` was rebuilt from synthesis, and touching a script
without changing it redid its stage and every later one.

Each ORFS stage of both levels (synth, floorplan, place, cts, grt, route,
final) and each repair round (eco1 to eco3) now has a key in
``build/LEVEL/stamps/STAGE.key``, written by ``flow/lib/stage_key.py``. A key
lists:

* the settings of ``flow/LEVEL/config.mk`` that the stage is the first to
  read, after ORFS's own list of variables by stage (``variables.yaml``),
  with a few project settings placed by hand;
* the content of every file that those settings name, and of every script or
  constraint file that such a file sources by a literal path;
* at the top, the partition's views and GDS and the SRAM views, which are
  named by the top's settings;
* for a repair round, its scripts and the environment that the Makefile gives
  it;
* for synthesis, ORFS itself, its platform folder and the thread count;
* the key of the stage before.

The key is rewritten only when its content changes. A stage runs when its key
is newer than its done-file, which is a copy of the key that the stage was
last built with, or when the stage before it ran. The key rules run under
``make -n`` too, so a dry run shows exactly what a real one would do, and a
key that an undone edit brings back to its built content takes the
done-file's date. ``tests/flow/test_stage_keys.py`` runs the partition's
stages with stand-ins for ORFS and checks each case below in CI.

Shown on the release build
--------------------------

These dry runs were made in a fresh clone of ``e4094cf`` whose ``build/``
was the kept release build of runs 34 and 35 (``3f3e58b``), after one
``make handoff`` had written the hand-off SDC files by their new rules. The
lines of the key and stamp rules, which run under ``make -n`` by design, are
left out, and so are the copy and view commands inside the stages that run. ``scripts/signoff_all.sh`` is the recipe of the phony target
``signoff`` and always runs.

A fresh checkout with the build kept, and every committed file touched
(``git ls-files | xargs touch``), rerun nothing:

::

    == A. fresh checkout of e4094cf, build/ kept from the release build: make -n signoff
    scripts/signoff_all.sh

    == B. every committed file touched: git ls-files | xargs touch; make -n signoff
    scripts/signoff_all.sh


An edit of the top's clock tree script reruns the top from its clock tree
stage on, with its hand-off views, and undoing the edit after the dry run
leaves nothing to do:

::

    == C1. flow/rotor_engine/clock.tcl (the top's POST_CTS_TCL) edited: make -n signoff
    stage_key: build/rotor_engine/stamps/cts.key is new
    stage_key: build/rotor_engine/stamps/grt.key is new
    stage_key: build/rotor_engine/stamps/route.key is new
    stage_key: build/rotor_engine/stamps/final.key is new
    stage_key: build/rotor_engine/stamps/eco1.key is new
    stage_key: build/rotor_engine/stamps/eco2.key is new
    stage_key: build/rotor_engine/stamps/eco3.key is new
    echo "stage: rotor_engine cts"
    echo "stage: rotor_engine grt"
    echo "stage: rotor_engine route"
    echo "stage: rotor_engine final"
    echo "stage: rotor_engine eco1"
    echo "stage: rotor_engine eco2"
    echo "stage: rotor_engine eco3"
    scripts/signoff_all.sh

    == C1 undone: make -n signoff
    scripts/signoff_all.sh


An edit of the partition's global route script reruns the partition from
global routing on, with its abstract and hand-off views. A dry run cannot
show the top's stages here, since their keys hold the partition's views and
GDS, which only a real run rewrites. A real run then reruns the top from the
first stage whose inputs changed: the top's final stage and third repair
round for the partition's GDS, and from synthesis on if its abstract
changed.

::

    == C2. flow/bar_group/route.tcl (the partition's PRE_GLOBAL_ROUTE_TCL) edited: make -n signoff
    stage_key: build/bar_group/stamps/grt.key is new
    stage_key: build/bar_group/stamps/route.key is new
    stage_key: build/bar_group/stamps/final.key is new
    stage_key: build/bar_group/stamps/eco1.key is new
    stage_key: build/bar_group/stamps/eco2.key is new
    stage_key: build/bar_group/stamps/eco3.key is new
    echo "stage: bar_group grt"
    echo "stage: bar_group route"
    echo "stage: bar_group final"
    echo "stage: bar_group eco1"
    echo "stage: bar_group eco2"
    echo "stage: bar_group eco3"
    scripts/signoff_all.sh

    == C2 undone: make -n signoff
    scripts/signoff_all.sh
