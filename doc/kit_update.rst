Kit update
==========

The design is built on an updated version of the kit. The update bans the
delay cells and every AOI and OAI cell of more than three inputs, and it
raises wire capacitance by 10% on Metal1 to Metal5 and by 6% on TopMetal1
and TopMetal2. Every stage from synthesis on reads the updated kit, and the
kit as installed (``$FLOW_HOME/platforms/ihp-sg13g2``) is read only to
derive it.

The update came after the RTL freeze of release 1.0, so that release took
it by an ECO on its frozen databases. The ECO is no longer part of the
build, and the commit of release 1.0.1 (``816d84e``) still builds it.

The updated views
-----------------

``make kit-update`` runs ``flow/lib/kit_update.py`` on the installed kit
(``$(INSTALLED_PLATFORM)`` in make) and writes ``build/kit_update/platform``,
a platform folder in the kit's layout. Make reads it as ``$(PLATFORM)``, and
the layout scripts find it through ``FLOW_PLATFORM``, which make exports. It
holds these files of its own:

=================================================== ==========================================
file                                                change
=================================================== ==========================================
``lib/sg13g2_stdcell_slow_1p08V_125C.lib``          banned cells removed, whole cell groups
``lib/sg13g2_stdcell_typ_1p20V_25C.lib``            the same
``lib/sg13g2_stdcell_fast_1p32V_m40C.lib``          the same
``rcx_patterns.rules``                              coupling, fringe and area capacitance
                                                    scaled by layer
``lef/sg13g2_tech.lef``                             ``CPERSQDIST`` and ``EDGECAPACITANCE``
                                                    of each routing layer scaled
``setRC.tcl``                                       ``set_layer_rc`` capacitance by layer,
                                                    ``set_wire_rc`` capacitance by 1.10
=================================================== ==========================================

Every other file is a link to the kit's own, so the SRAM Liberty, the cell
LEF and the GDS are the installed ones. The standard-cell Liberty of the
kit's other voltages is left out, so nothing reads a view that still offers
the banned cells. The cell LEF still describes the banned cells, but
synthesis and repair choose cells from the Liberty, so no stage can pick
one. Everything else in the three Liberty files is byte for byte the
kit's. The target is redone when the script or one of the kit files it
reads changes.

Sign-off reads the same views through ``signoff/kit_update.toml``, which
both sign-off configurations include. It names each corner's Liberty and
extraction rules in the updated folder.

Banned cells
------------

The cells are found in the standard-cell Liberty, never listed by name. An
AOI or OAI cell is one whose output function is the inverse of a sum of
products or of a product of sums of plain inputs, with at least one term of
two or more inputs (so ``nor4`` and ``nand4`` are not among them). It is
banned when its function has more than three inputs. A delay cell is a
non-inverting buffer with one input and no three-state output whose delay at
the smallest input slew and load is more than 1.5 times the fastest
buffer's. The buffers lie within 1.26 times the fastest at every corner and
the delay cells from 2.2 times, so the line falls well between them. The
set must be the same at all three corners, and the script fails if it is
empty or differs.

``make kit-update`` found these five and wrote them to
``build/kit_update/banned_cells.txt`` (delays at the slow corner, where the
fastest buffer, ``sg13g2_buf_1``, takes 0.074 ns):

======================== ====================================================
cell                     reason
======================== ====================================================
``sg13g2_a22oi_1``       AOI of 4 inputs, ``!((A1*A2)+(B1*B2))``
``sg13g2_a221oi_1``      AOI of 5 inputs, ``!((A1*A2)+(B1*B2)+C1)``
``sg13g2_dlygate4sd1_1`` delay cell, 0.180 ns, 2.4 times the fastest buffer
``sg13g2_dlygate4sd2_1`` delay cell, 0.257 ns, 3.5 times
``sg13g2_dlygate4sd3_1`` delay cell, 0.538 ns, 7.2 times
======================== ====================================================

Wire capacitance
----------------

Three files carry wire capacitance, and each is scaled:

- The extraction rules. The flow extracts with the platform's
  ``rcx_patterns.rules`` (final stage, routed repair, the partition's
  abstract, the top's closure). Unless a project names its own rules,
  sign-off reads the copy in the PDK
  (``libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``), which is
  identical to the installed kit's. As the script that sign-off writes for
  its parasitics step shows (``parasitics/slow_1p08V_125C.tcl`` in a run's
  folder), it extracts once and scales its capacitance by 1.12 for the slow
  corner and 0.88 for the fast one, but takes rules that a project names as
  given. The update therefore also writes ``rcx_patterns_max.rules`` and
  ``rcx_patterns_min.rules`` with those factors on top of the layer's, and
  ``signoff/kit_update.toml`` names them under ``[[corner]]`` as ``rcx``
  for the slow and fast corners, and the nominal updated rules for the
  typical one.
- The technology LEF, whose values the estimates after global routing use
  for TopMetal1 and TopMetal2, since ``setRC.tcl`` leaves those layers out.
- ``setRC.tcl``, which ``set_parasitics`` in ``flow/lib/common.tcl`` and
  synthesis source. Placement estimates use its ``set_wire_rc`` figures and
  global-route estimates its ``set_layer_rc`` figures. The ``set_wire_rc``
  figures are averages over the Metal1 to Metal5 layers that it lists, so
  they take those layers' 1.10.

The rules name layers by routing level, and each pattern's capacitance
belongs to the wire on its own level. In ``Metal 2 OVER 1 UNDER 3`` the
coupling to the Metal2 neighbour and the fringe and area capacitance to
Metal1 and Metal3 are all charged to the Metal2 wire and take Metal2's
factor. A wire on Metal5 under TopMetal1 takes 1.10, and one on TopMetal1
over Metal5 takes 1.06. The script holds each table's wire width to the
LEF's width of that layer, which confirms the numbering:

============ =============== ============ ======
rules layer  LEF layer       width (um)   factor
============ =============== ============ ======
``Metal 1``  Metal1          0.16         1.10
``Metal 2``  Metal2          0.20         1.10
``Metal 3``  Metal3          0.20         1.10
``Metal 4``  Metal4          0.20         1.10
``Metal 5``  Metal5          0.20         1.10
``Metal 6``  TopMetal1       1.64         1.06
``Metal 7``  TopMetal2       2.00         1.06
============ =============== ============ ======

Resistance is not touched. The ``RESOVER`` tables hold resistance only and
stay as they are, and so do the resistance column of every other table,
``RPERSQ`` in the LEF and every ``-resistance`` in ``setRC.tcl``.

As a cross-check, the frozen partition layout of release 1.0 was extracted
by hand with OpenROAD's ``extract_parasitics`` and each rules file. The
updated rules gave 9.7% more wire capacitance in total, 6.2% to 10.0% per
net, and the same resistance. This extraction is not part of make.

The check
---------

``make check-kit-update`` runs ``checks/kit_update.py``, which reads the
updated folder against the installed kit and fails unless:

- the banned list is not empty, and each banned cell is in the kit's Liberty
  and absent from each updated corner
- every other cell group is unchanged, no cell is added, the text outside
  the cell groups is the same, and no remaining cell has an inverted AND-OR
  function of more than three inputs
- every rules line outside the tables is unchanged, and in every table other
  than ``RESOVER`` each non-zero capacitance is the kit's times its layer's
  factor (within one part in a million), zeros stay zero, and spacing and
  resistance are unchanged
- the slow and fast corners' rules carry the layer's factor times 1.12 and
  0.88 in the same way
- each of the seven routing layers has such figures in the rules, and its
  ``CPERSQDIST`` and ``EDGECAPACITANCE`` in the LEF carry the same factor
  while nothing else in the LEF changes
- each capacitance in ``setRC.tcl`` carries its layer's factor (1.10 for
  ``set_wire_rc``) and nothing else in the file changes

A file that is missing or cannot be parsed fails the check. When it
passes, it leaves ``build/kit_update/check.ok`` (``$(KIT_UPDATE_OK)``),
which holds the hash of the kit. Every stage's hash takes in that file, and
the bench targets and the hand-off depend on it, so the kit is built and
checked before synthesis, and a changed kit reruns the flow from synthesis
on. ``make test-check-kit-update`` builds four wrong kits under
``build/kit_update_bad`` with ``tests/cases/kit_update/make_bad.py`` and
passes only when the check rejects each for its own reason: the slow
Liberty with one banned cell put back, the rules with TopMetal1 raised by
10%, the slow corner given the nominal rules, and a missing
``setRC.tcl``. The first two are also planted as faults in
``signoff/kit_update.toml``, so every sign-off run shows that the check
rejects them. ``make kit-update`` and the check take about a second each,
and the test of the check 4 s.
