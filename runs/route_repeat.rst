Repeatable detailed routing (run route_repeat)
==============================================

Question
--------

Two fresh builds of commit 3247f20 at 8 threads (the release build of run
release_1_0 and a second clean clone) had byte-identical databases through the
clock tree (``5_2_place.odb``, ``6_1_cts.odb``), identical global-routing logs
and identical guides (``reports/route/route.guide``), but the detailed router's
first pass diverged at 60% (4,184 against 4,187 violations), and the two
layouts then differed by about 1 ps of slack at the worst paths.
The route stage ran global routing, repair and detailed routing in one
OpenROAD process.

What was run
------------

All at 8 threads, on the databases of those two builds (called A and B here).

1. ``cmp`` of A's and B's ``6_2_global_route.odb``: they differ from byte
   24,447,536 on, by 8 bytes of length. Both written out as DEF, they are
   identical, and so are every instance pin's preferred access points (dumped
   through odb) and every net's guides. The differing bytes lie in the
   access-point records: one list of pins of an access point holds 497
   entries in A and 496 in B.
2. The global-route half of the route stage, run twice more from A's
   ``6_1_cts.odb`` (runs g1 and g2): both logs and both guide files equal A's,
   and the two databases differ from each other and from A's and B's, again
   in the access-point records (SHA-256 prefixes ``aa30beb7e02c0914``,
   ``4f638a3010117120``, A ``b1ef6655929e66d5``, B ``fb044ec0f318aef6``).
3. The detailed router alone, in a fresh process that reads a global-route
   database (``read_db``, then ``detailed_route -droute_end_iter 1``, then
   ``write_db``), three times: twice from A's database and once from B's.

.. code-block:: text

   router run                      first pass at 60%   after pass 0   after pass 1   database SHA-256
   A, in the route stage's session       4,184            10,956           -
   B, in the route stage's session       4,187            10,957           -
   fresh process, A's database (1)       4,179            10,948          1,597        f03e2914d480775e...
   fresh process, A's database (2)       4,179            10,948          1,597        f03e2914d480775e...
   fresh process, B's database           4,179            10,948          1,597        f03e2914d480775e...

Result
------

The pin access and its incremental updates during repair leave the
access-point records different from run to run, and a router that runs in the
same session diverges with them. A router that reads the database afresh
computes its own pin access and gave byte-identical routing from either
database.

Since commit 86cecfd the route stage runs global routing and repair in one
process (``flow/scripts/route.tcl``, which saves ``6_2_global_route.odb``)
and detailed routing in a second (``flow/scripts/detail_route.tcl``).
The ECO stage has no explicit pin access; its routing stays in its session.

Two clean builds of commit 86cecfd
----------------------------------

Two fresh clones of commit 86cecfd, each with an empty build folder, ran
``make views`` side by side at 8 threads (22:16 to 23:55 UTC, 5,933 and
5,928 s).
Every database and view that the two wrote is the same (SHA-256, first 16
digits):

.. code-block:: text

   file                               clone 1            clone 2
   5_2_place.odb                      c94c6681cf65af71   c94c6681cf65af71
   6_1_cts.odb                        ed80f779e90b848f   ed80f779e90b848f
   6_2_global_route.odb               4f638a3010117120   e37f295a33ee81ee   (access-point records only)
   6_3_route.odb                      d28fc669b4525478   d28fc669b4525478
   6_4_finish.odb                     f91ac833ea06307e   f91ac833ea06307e
   6_5_eco.odb, 6_final.odb           2e5138f3f37895cf   2e5138f3f37895cf
   6_final.def                        70d008b9d911d5e6   70d008b9d911d5e6
   views/gyeongju_pme.v               63fbb49c34c5eb2c   63fbb49c34c5eb2c
   views/gyeongju_pme.lef             f656c35c707c19a4   f656c35c707c19a4
   views/gyeongju_pme_ss.lib          28d391752d5a1662   28d391752d5a1662
   views/gyeongju_pme_ff.lib          cf0d2fb250ae04fc   cf0d2fb250ae04fc
   views/gyeongju_pme.func.sdc        1cccf7a53a3d67ef   1cccf7a53a3d67ef
   views/gyeongju_pme.shift.sdc       320a55162ba34798   320a55162ba34798

Both detailed routers logged 4,179 violations at 60% of the first pass and
10,948 after it, as the fresh-process runs above; the ECO logs match line for
line (4 hold buffers and 2 upsized drivers after the extracted checks).
The SPEF files differ only in their ``*DATE`` line, and the GDS files only in
the date stamps of their library and structure headers: with those zeroed,
the two GDS files hash alike (``aded618f685d9c5d``, 168 stamps each).
The ECO stage, whose routing stays in its own session, repeated as well.

The layout is not the release_1_0 layout: the release build's router ran in
the route stage's session. The commit that adds this record takes these builds' two
Liberty models into ``views/``; the LEF and both constraint files were already
equal.

A third fresh clone, of commit 1fb2a37, built alone from an empty folder in
``make signoff`` (*Release 1.1*): its ``6_3_route.odb``, ``6_final.odb``,
netlist, LEF, Liberty and constraint files equal the two above, and its GDS
with the date stamps zeroed hashes alike.
