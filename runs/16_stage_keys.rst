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
