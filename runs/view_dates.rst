Views without dates (run view_dates)
====================================

Question
--------

Two builds of one layout (runs route_repeat and release_1_1) wrote the same
databases, netlist, LEF, Liberty models and constraints, but their GDS and
SPEF files differed: the GDS library and structure headers hold the date and
time of writing, and so does the SPEF header's ``*DATE`` line.
An integrator could therefore not check the layout or the parasitics of a
rebuild against a published checksum.

What changed
------------

Commit b7e4a46: the finish script zeroes the modification and access dates of
the GDS library header and of every structure header after streaming, as
KLayout does when told not to write them, and stops on any file that does not
read as one GDS library from its header to its end (a file that is not GDS, a
truncated file and a date record of the wrong length each stop it).
The finish and views scripts replace the SPEF header's date with
``*DATE "not recorded"``.
Nothing else in either file changes.

What was run
------------

``make signoff`` at 8 threads in a clone whose files equal commit b7e4a46,
its build folder holding the flow folder of run eco_shift (*The ECO's hold
check in both modes*): synthesis to routing found their inputs unchanged and
were kept; finish, ECO, final database and views were rebuilt, then the whole
sign-off and the own checks ran.
Started 05:28:37 UTC on 2026-12-25, ended 06:40:47 (4,330 s; ECO 44 min).

The final stage's log (``build/flow/final.log``):

.. code-block:: text

   finish: wrote build/flow/6_final.gds, dates zeroed in the library and 167 structure headers

Before the run, the two procedures were tried on copies of the final GDS and
SPEF of run eco_shift and of the third clean build of Release 1.1, and on
three bad inputs: a two-byte text file, the first 100,000 bytes of the GDS and
a SPEF header without a ``*DATE`` line, each of which stopped with its error.

Result
------

The databases and the netlist equal Release 1.1's (``6_final.odb``
``2e5138f3f37895cf``).
The GDS now hashes as the GDS files of Release 1.1's builds did with their
dates zeroed (``aded618f685d9c5d``, *Repeatable detailed routing*), and the
SPEF as the third clean build's SPEF with its date line replaced, so a rebuild
of this layout gives the same bytes:

.. list-table::
   :header-rows: 1

   * - File in ``build/flow/views``
     - Bytes
     - SHA-256
   * - ``gyeongju_pme.gds``
     - 77,760,368
     - ``aded618f685d9c5deb66c24b245df010752594ce8583d28a4b580e8aebc9cc25``
   * - ``gyeongju_pme.v``
     - 9,768,410
     - ``63fbb49c34c5eb2c127005aa0cf7ea47685d1c5c492995e04658414f3e318ec5``
   * - ``gyeongju_pme.spef``
     - 68,746,591
     - ``c28d5d7fc11869dc15b8420812928afa8e2a60bea46c3a868fc376ee191eca2d``
   * - ``gyeongju_pme.lef``
     - 87,921
     - ``f656c35c707c19a48db245c075dcf1019ec847eaf6692e8c002cdbfea972e3b0``
   * - ``gyeongju_pme_ss.lib``
     - 579,868
     - ``28d391752d5a1662a8e1f842d84bb01a7f44f2edca6763400b3eac70efe76ff6``
   * - ``gyeongju_pme_ff.lib``
     - 577,693
     - ``cf0d2fb250ae04fcf506c183fc31e7846679dfd84060e30c6884daaddc1b56be``
   * - ``gyeongju_pme.func.sdc``
     - 7,082
     - ``1cccf7a53a3d67ef6481ca5ac5559bd59d7e696bc6b31b3e6a4353b106520040``
   * - ``gyeongju_pme.shift.sdc``
     - 5,633
     - ``320a55162ba347985c39d408a815ec0fbe14780e9b0c7d615cb578a45618f2a7``

The views SPEF now equals the final SPEF (``build/flow/6_final.spef``) byte
for byte; before, they differed in their dates alone.
KLayout (its Python module) reads the GDS with its zeroed dates, top cell
``gyeongju_pme``.

The sign-off on this build:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    6 of 6 items passed, 29 s
   PASS  placement    4 of 4 items passed, 32 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  crossings    8 of 8 items passed, 62 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  macros       11 of 11 items passed, 74 s
   PASS  equiv        6 of 6 items passed, 74 s
   PASS  bench        13 of 13 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 87 s
   PASS  electrical   13 of 13 items passed, 97 s
   PASS  parasitics   3 of 3 items passed, 98 s
   PASS  corners      11 of 11 items passed, 100 s
   PASS  slack        36 of 36 items passed, 100 s
   PASS  lvs          7 of 7 items passed, 160 s
   PASS  routing      6 of 6 items passed, 259 s
   PASS  power        4 of 4 items passed, 262 s
   PASS  constrained  19 of 19 items passed, 281 s
   PASS  clocks       16 of 16 items passed, 281 s
   PASS  exceptions   3 of 3 items passed, 281 s
   PASS  sdc          21 of 21 items passed, 281 s
   PASS  gatesim      18 of 18 items passed, 282 s
   PASS  drc          3 of 3 items passed, 340 s
   PASS  ir           2 of 2 items passed, 352 s
   PASS  mutants      2 of 2 items passed, 369 s
   PASS  rtl          6 of 6 items passed, 370 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS gyeongju_pme: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Its figures equal Release 1.1's, and every own check passed with the same
lines as run eco_shift's, apart from the netlist simulations' run times.
A clean build
-------------

A fresh clone of commit 97a7149 (the flow of b7e4a46 with this record's first
version) then ran one ``make signoff`` at 8 threads from an empty build
folder, alone on the machine, from 06:41:51 to 08:27:33 UTC on 2026-12-25
(6,342 s; views written at 08:10).
Every database and every view in the table above came out with the same
SHA-256 (``6_3_route.odb`` ``d28fc669b4525478``, ``6_final.odb``
``2e5138f3f37895cf``, and the GDS, netlist, SPEF, LEF, both Liberty models and
both constraint files as listed), the rebuilt check passed against the
committed views, and the sign-off ended in the same verdict,
``SIGNOFF PASS gyeongju_pme: 29 passed; not applicable: lock, frozen,
antenna, levels, faults``, with the same figures; every own check passed with
the same lines, apart from the netlist simulations' run times.
So two builds with these scripts, one of them from an empty folder, wrote every
view byte for byte alike.
