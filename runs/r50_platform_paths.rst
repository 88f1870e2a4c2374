r50: each checkout sources its own stage hook
=============================================

The generated platform's ``derate.tcl``, which the flow sources in every stage after the constraints, held the
absolute path of the stage hook in the checkout that wrote it. The shared build still reads
``source /work/main/tools/hooks/stage.tcl``. The platform's own record hashes the generator, the layer table and
the hook by name within the checkout, so a build folder copied or shared into a second worktree kept the old file,
and every stage there sourced the first checkout's hook.

Change
------

``flow/platform/make_platform.py`` now writes the hook as a path relative to the one by which the flow sources
``derate.tcl`` (``$PLATFORM_DIR/derate.tcl``). The path is cut by name with ``file split``, never normalized,
because ``build`` is usually a link to the scratch disk and ``..`` would climb out of the link's target. The call
in ``tools/flow.mk`` is unchanged. The generated line is:

.. code-block:: tcl

   source [file join {*}[lrange [file split [file join [pwd] [info script]]] 0 end-4] tools hooks stage.tcl]

Since the platform's content is hashed into every later stage, the first build after this change reruns the
whole flow.

Two checkouts
-------------

We used two worktrees at ``ba25c85``: ``/work/wt/portable`` with ``build`` linked to its own folder, and
``/work/wt/portable-twin`` whose folder was first filled with a copy of the other's build (``cp -a``), which is
the case that went wrong. ``make platform`` in the twin found its record current and kept the copied files, and
the two ``derate.tcl`` files are the same byte for byte. The twin's hook then took a scratch marker, which was never
committed:

.. code-block:: tcl

   if {[info exists ::env(HOOK_MARKER)]} {
       puts "HOOK_MARKER $::env(HOOK_MARKER): [info script]"
   }

In each checkout we ran ``HOOK_MARKER=on taskset -c 10-11 make band-floorplan BAND_CPUS=10-11 FLOW_THREADS=2``
after ``make band-synth``. The twin's changed hook wrote its platform again
(``config.mk: changed: tools/hooks/stage.tcl``), and synthesis and the floorplan ran again there. From
``logs/ihp-sg13g2/band_beamformer/base/2_1_floorplan.log`` of each:

.. code-block:: text

   portable:       source /work/wt/portable/build/platform/ihp-sg13g2/derate.tcl
   portable-twin:  source /work/wt/portable-twin/build/platform/ihp-sg13g2/derate.tcl
                   HOOK_MARKER on: /work/wt/portable-twin/tools/hooks/stage.tcl

The marker stands in all five floorplan logs of the twin (1_synth to 2_4_floorplan_pdn) and in none of the first
checkout's. A bare router session that sources ``$PLATFORM_DIR/derate.tcl`` as the flow does, with a trace on
``source``, names each hook directly. The third case is the twin with ``build`` linked to the first checkout's
folder, so that both share one platform:

.. code-block:: text

   portable:                source: /work/wt/portable/tools/hooks/stage.tcl
   portable-twin:           source: /work/wt/portable-twin/tools/hooks/stage.tcl
                            HOOK_MARKER on: /work/wt/portable-twin/tools/hooks/stage.tcl
   portable-twin, shared:   source: /work/wt/portable-twin/tools/hooks/stage.tcl
                            HOOK_MARKER on: /work/wt/portable-twin/tools/hooks/stage.tcl

======================================= ============================================ ==============================
Case                                    Before                                       After
======================================= ============================================ ==============================
``derate.tcl`` in the platform          ``source /work/main/tools/hooks/stage.tcl``  relative to its own path
second checkout, copied build           first checkout's hook                        own hook
second checkout, shared build           first checkout's hook                        own hook
files naming a checkout path            1 (``derate.tcl``)                           0
======================================= ============================================ ==============================

``grep -r /work/ build/platform/`` (and ``grep -R``, which follows the kit's links) finds nothing in either
checkout. The links point into the PDK and the flow's home only.

Notes
-----

* Sourced by its resolved path (``/var/cache/hengelo-bf-portable/platform/ihp-sg13g2/derate.tcl``), the file
  looks for ``/var/cache/tools/hooks/stage.tcl`` and the session stops with ``couldn't read file``. Nothing in the
  flow or in our scripts sources it that way.
* The records of the later stages (``scripts/stage_inputs.py``) still name files under ``build`` by their full
  path, so a build copied into another checkout reruns synthesis and every stage after it (``band_beamformer.v:
  changed:`` followed by the platform's files under the new name). That costs time only and was left as it is.
* Only the floorplan stages were run. Later stages source the same file in the same way and were not rerun here.
