Hand-off views
==============

Each level is handed off as a set of views written from its final routed
database.  A unit is one partition (vas_bank, vas_park) or one revision of
vas_top (base, reduced), and ``make handoff`` writes every unit into
``build/handoff/<unit>/`` (for example ``build/handoff/vas_top-base/``).
The chip takes vas_top as a black box through its LEF, its Liberty and its
black-box module.

Views
-----

============================= ========================================= ================================================
File                          View                                      Source
============================= ========================================= ================================================
``<level>.gds``               layout                                    copy of the level's ``final.gds``
``<level>.lef``               abstract with pins and obstructions       partitions: their routed views; vas_top: written
                                                                        from ``final.odb``
``<level>_<corner>.lib``      timing model at SS, TT and FF             partitions: their routed views; vas_top: a model
                                                                        of the whole block on its extracted wires
``<level>.v``                 netlist without supply pins               written from ``final.odb``, without fillers and
                                                                        taps
``<level>.pg.v``              netlist with supply pins                  written from ``final.odb``, every cell
``<level>_<corner>.spef``     parasitics at SS, TT and FF               OpenRCX's extraction of ``final.def``, the same
                                                                        file at each corner (the kit has one rule set)
``<level>_<mode>.sdc``        constraints of the func and shift modes   written by the timer after reading the level's
                                                                        constraints in that mode
``<level>.blackbox.v``        module with the level's ports only        from the netlist, checked against the LEF
``manifest.sha256``           sha256 of every file above                in the format of ``sha256sum -c``
============================= ========================================= ================================================

Every view is written in a session of its own corner, because with several
corners loaded a fast timing model takes the slow clock-to-output.  The level is
first extracted once with OpenRCX (``scripts/extract_rcx.tcl``: the
platform's rules and the kit's via resistance, as sign-off extracts; the
top with its partitions' abstracts).  Each session reads the final
database and that SPEF and then the constraints, so the port budgets refer
to the extracted clock tree, as in sign-off.  The timing model is written from constraints without
the port drivers, which would otherwise be counted into every arc.  The
partitions' own views are copied rather than written again, since they come
from the same kind of session (views.tcl).  ``make handoff`` on the build
of ``make signoff`` on a clean clone of commit 86b0f72, at commit cf3d9da,
wrote all four units (B8, P10, T33 and R12), 13 files each with their
manifests, in about three minutes (30, 24, 66 and 60 s), and every
delivered SDC read without a message in a plain timer session.  Before
cf3d9da the SDC check stopped in such a clean clone, whose build/ is a
plain folder inside it: it hid the clone and then could not hide build/
within it.  Release 1.0's units (T32 and R10) were written the same way at
commit 136f373.

vas_top's model keeps no exception that names a ``-through`` or ``-to``
point.  The scan outputs that the functional mode leaves false and the
crossings bounded by ``set_max_delay`` are therefore timed as ordinary paths
in it, which errs on the tight side.  The top's constraints are its block
SDC followed by the constants file for the launch's reserved bits, in both
modes, as sign-off reads them.

The layout folders are make variables: ``HANDOFF_SOURCE`` names the build
folder, and ``HANDOFF_LAYOUT_<unit>`` a single unit's folder.  The base top
lies in ``vas_top/base/layout`` where that exists and in ``vas_top/layout``
otherwise, and the reduced one in ``vas_top/reduced/layout``.  Both
revisions are built by default, and ``HANDOFF_TOP_REVISIONS=base`` builds
the base alone.  The sessions run one after another with
``HANDOFF_THREADS`` threads (3 by default).

Constraints
-----------

The level's SDC takes its port budgets from a helper of the sign-off
command, which picks the register nearest the mean clock arrival as the
reference pin.  The timer resolves these budgets when it reads the file, and
``write_sdc`` writes the result as plain SDC with the pin named, so the
delivered file needs no helper and no file of this machine.

Every delivered SDC is checked in two ways, and fails on either:

* no line outside comments may run a command that reads a file or defines a
  procedure (``source``, ``proc``, ``open`` and the like), call the helper's
  procedures, read the environment or name an absolute path;
* a plain timer session, in a mount namespace where the sign-off command's
  folder, the project and its build folder are empty, reads the kit's slow
  libraries, the delivered netlist and the SDC from a folder of their own.
  Any message while the constraints are read fails the check, as does a
  session that stops early or defines no clock.

``make handoff-sdc-bad`` runs the check on a delivered SDC with a ``source``
of the helper put at its head, and passes only when the check fails on that
line and the session could not read the helper.

Views against flat timing
-------------------------

Chip integration times vas_top on the partitions' views, so a view must never
read a boundary path better than flat timing does.  ``make compare-views``
reads the slack of every partition pin (every pin of ``u_bank0`` to
``u_bank3`` and ``u_park`` except supplies) twice, at SS and FF in the func
and shift modes:

* in a view session, on the top's routed netlist and SPEF with the
  partitions' Liberty views of the corner;
* in a flat session, on the three netlists linked flat with the levels'
  parasitics joined into one file as ``make measure`` reads them, so that a
  net across a partition's edge is one net.

Both sessions read the top's constraints of the mode with propagated clocks,
and the pin has the same name in both (``u_bank2/attr_data[17]``).  The
constraints budget the ports from the register nearest the mean clock
arrival; the flat session reads them with the partitions' registers hidden
from that mean, so that it takes the same reference register as the view
session and as sign-off's run of the top, where the partitions are macros.  Each
writes the worst setup and hold slack of the paths through every pin.  On
the view this is the vertex slack of the view's pin: the setup and hold
checks against the partition's clock pin for an input, the paths from the
clock-to-output arc for an output.  Flat it is the least vertex slack of the
loads beyond the pin, which are the partition's cells on the pin's inner net
for an input and every other cell input and top output port on the net for
an output.  Every path through the pin ends at one of these loads, so the
least of them is exactly the worst path through the pin, which runs on to
the first register inside or starts at the register inside.

``scripts/compare_views.py`` pairs the two tables by pin and lists the
difference view slack minus flat slack for setup and hold, per corner and
mode.  It passes only when

* every table is present and complete, with no line that it cannot read;
* no check is made by flat timing alone, and no pin is a clock pin in one
  session and a data pin in the other;
* no difference exceeds the margin of the ECO's hold repair, 8 ps
  (``COMPARE_VIEWS_MARGIN``).

A clock pin is listed but not compared, because the slack on a clock network
is that of the paths launched below it, which flat include the partition's
own.  Pins that neither session times (``scan_en``, the scan pins in the func
mode and the outputs that carry a constant) are counted apart.  The views
are written in the func mode, so in the shift mode they still time the
functional paths that flat timing holds off through ``scan_en``; a check
that only the view makes is counted and listed, but is no optimism, so it
does not fail the comparison.

The views are written on OpenRCX's parasitics of the routed partition
(``scripts/extract_rcx.tcl``: the platform's rules and the via resistance of
its ``setRC.tcl``), which is the extraction that sign-off and the flat check
read.  Written on the router's own extraction, which spreads a long wire's
coupling along it, they had read the paths between levels up to 8.4 ps
better than flat timing on T27 (``runs/route_vas_top.rst``).

On T32, the base top of ``make signoff`` at commit 136f373, with the sign-off
runs' parasitics (``make -j2 compare-views MEASURE_PARASITICS=signoff``), 18
of the 20 items pass and setup at SS and FF in the func mode fails: three
of bank 1's attribute inputs read setup up to 9.7 ps (SS) and 9.9 ps (FF)
better on the views than flat, ``u_bank1/attr_data[211]`` the worst, where
flat timing leaves them about 780 ps of setup slack.  Hold agrees within
0.8 ps in the func mode and 2.3 ps in the shift mode, and no other pin reads
setup more than 4.8 ps better.  These are the attribute copies whose
vas_park buffer became a BUFx24 in P10 (on T27 with BUFx12f the same pins
read up to 7.3 ps better): the difference comes with the stronger driver of
a long net with a near and a far load, and was not analysed further.  Chip
timing on these views should allow 10 ps of setup on bank 1's
``attr_data`` pins; the slack there makes that immaterial, but the views are
not fixed, and the comparison stays failing.

On T33 and R12, the tops of ``make signoff`` on a clean clone of commit
86b0f72, with the extraction of ``make measure`` (``make -j2
compare-views``), 18 of the 20 items pass on T33 and 19 on R12.  Setup in
the func mode fails on T33 at SS and FF and on R12 at SS:
``u_bank1/attr_data[216]`` reads 10.15 ps better on the views than flat on
T33 and ``u_bank1/attr_data[213]`` 9.07 ps on R12, and on T33
``u_bank0/req_ready`` reads 22.67 ps better at FF, with 590.0 ps of flat
setup slack.  Hold agrees within 0.91 ps in the func mode and 2.23 ps in the
shift mode.  The ``req_ready`` difference was not analysed; chip timing on
these views should allow 25 ps of setup on the partitions' pins.

The comparison takes the databases and parasitics of ``make measure``, so
``MEASURE_LAYOUT_<level>``, ``MEASURE_DEF_<level>``,
``MEASURE_NETLIST_<level>`` and ``MEASURE_ABSTRACTS`` choose the levels and
``MEASURE_PARASITICS=signoff`` takes the sign-off runs' extraction.  A view
session takes about a minute and a half and a flat session four minutes
with ``MEASURE_THREADS`` (4) threads, so ``make -j2 compare-views`` runs two
at a time.  The results lie in
``build/checks/final/compare_views/<parasitics>/``:

============================== ================================================
File                           Contents
============================== ================================================
``view_<corner>_<mode>.txt``   one row a pin: name, kind (``in``, ``out`` or
                               ``clock``), setup and hold slack in ps, ``-``
                               where the session times no path
``flat_<corner>_<mode>.txt``   the same from the flat session
``summary.txt``                the largest and smallest difference of every
                               corner, mode and check, and each pin that reads
                               better on the view by more than the margin or
                               that one session alone times
============================== ================================================

``make compare-views-bad`` takes 20 ps off both clock-to-output arcs of one
output of the park's SS view (``COMPARE_VIEWS_BAD_PIN``, by default
``sc_launch_valid``) and runs the view session of SS func on the copy.  It
passes only when the comparison fails and its one finding beyond those of
the true views is setup at ``u_park/sc_launch_valid``.

vas_top's own timing model in the hand-off is not compared.  The view
session at vas_top's ports and the flat paths from each port to its first
register are not built.

Revisions of the top
--------------------

The reduced revision of vas_top has the same netlist and partitions on a die
0.9 times as wide.  Its west, north and south pins stay where they are, and
the east pins (``ts_*``) move onto the new east edge in the same order.

``make compare-pins`` compares the two routed DEFs (``COMPARE_PINS_BASE``,
``COMPARE_PINS_REDUCED``), and ``make compare-plans`` the two pin plans
(``plan.json``) in the same way, so the plans can be compared before any
layout.  The comparison passes only when

* both revisions have the same signal pins, each on one edge, and the same
  die height;
* every west, north and south pin is identical in layer, location and shape
  (a plan holds no shapes);
* every east pin lies on the reduced die's east edge, with the base's layer
  and shape;
* the east pins keep the base's order from south to north.

Supply pins are straps over the whole die and are not compared.
``make compare-pins-bad`` moves one west pin of the base by two tracks and
passes only when the comparison fails on that pin.

``make compare-partitions`` passes only when the reduced revision's partition
files (LEF, Liberty at every corner, GDS and DEF) equal the base's byte for
byte.  ``COMPARE_PARTITIONS_BASE`` and ``COMPARE_PARTITIONS_REDUCED`` name the
two build folders, and the table in ``build/compare_partitions`` lists the
sha256 of every file and of each revision's top netlist.
``make compare-partitions-bad`` changes one Liberty file in a copy and passes
only when the comparison fails on exactly that file.

The pin tables of every level are in `Pin plan <pins.rst>`_, which ``make
pin-plan`` writes from the routed DEFs.
