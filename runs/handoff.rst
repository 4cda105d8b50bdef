Hand-off views
==============

``make handoff`` writes the views for chip integration into
``build/handoff/`` with a ``SHA256SUMS`` file. None of them is committed.
The sums below are copied from the ``SHA256SUMS`` files of the builds named.

Commit 661cc25 (run handoff-661cc25)
------------------------------------

A fresh clone of commit 661cc25 with no build folder, ``make handoff
THREADS=8 ROUTE_THREADS=8``, from 20:29 to 20:38 on 2026-12-21, beside the
decks of signoff-whole-3 (runs/signoff.rst). The flow built the same routed
database (DEF checksum 50e5b826...) as that run. The GDS of this commit
still carries the time of its writing in 391 date records, so its sum
differs from one build to the next; every other record is the same as in
the GDS that signoff-whole-3 judged (compared record by record). From
commit 3533a99 on, the GDS is written without time stamps.

.. code-block:: text

   dc2a20f3810f6e8b61e4328fa7b24da5f0d4232214b5438ac8ff0a05fe0dafe6  tbuf_chip.gds
   fa8f4624ee47bfc1f57da89395341737c750b050084bfb5932a3411afd91b858  tbuf_chip.lef
   bc93baaa5d42c3e4de00d4827e1a9b23c8f3495a35a671cc79da59687c22d722  tbuf_chip.v
   98e745bb238d3908b0263b6b919a25fa734fde9bf5ea1e680def73bebfd37612  tbuf_chip_pg.v
   0a4b91bfafbb8eedc2f6cc2090f87e4a5aba41ecaf5df7ef012ee016e29af584  tbuf_chip_slow_1p08V_125C.lib
   767f3b878e294b6ce0c5b946c67e08a729999d00f4546c008cb315e81408b1f9  tbuf_chip_slow_1p08V_125C.spef
   b9b1ad903e543e27e38cf2778d86327a3e49a9c2dee7a09b7105b1d719e9159b  tbuf_chip_typ_1p20V_25C.lib
   e862005b6a46c1d56b3495949c5489ff329071905389326b07f98b6046f2b23f  tbuf_chip_typ_1p20V_25C.spef
   d807d793cabe05046d780ab677db678406f1d70a52fd06c00ff6ca94eaf5914b  tbuf_chip_fast_1p32V_m40C.lib
   79831a867a05860f2c4db5d60ee4794d4e631218432ff677fe64e60173a89ad5  tbuf_chip_fast_1p32V_m40C.spef
   e03ef17732d495d0523c9ed94a1b3638c1368ce324e281cbe248166666078898  tbuf_chip_func.sdc
   daf8a6df9bf10bb616481eef5e9eb86a68d30838058fe1b023978247a7d7e5bf  tbuf_chip_bist.sdc
   5308cf4df3b8d88224da71353b81c412180133ffe3a30ff7a947d1b0b42f153d  tbuf_chip_shift.sdc

Commit 2339cad (run handoff-2339cad)
------------------------------------

A fresh clone of commit 2339cad, the commit of the release run, with no
build folder, ``make handoff THREADS=8 ROUTE_THREADS=8``, from 23:23 to
23:34 on 2026-12-21, beside the decks of that run. The DEF checksum is
again 50e5b826..., and the GDS, now written without time stamps, has the
same SHA256 sum as the GDS that the release run streamed in its own clone
and as a third build of the fill step (run gds-no-timestamps). Every other
view has the same sum as at commit 661cc25.

.. code-block:: text

   dd5d61e1bf40445e3db940ae65b65ffb9ac73e22fbec40756b75fd104d69e38b  tbuf_chip.gds
   fa8f4624ee47bfc1f57da89395341737c750b050084bfb5932a3411afd91b858  tbuf_chip.lef
   bc93baaa5d42c3e4de00d4827e1a9b23c8f3495a35a671cc79da59687c22d722  tbuf_chip.v
   98e745bb238d3908b0263b6b919a25fa734fde9bf5ea1e680def73bebfd37612  tbuf_chip_pg.v
   0a4b91bfafbb8eedc2f6cc2090f87e4a5aba41ecaf5df7ef012ee016e29af584  tbuf_chip_slow_1p08V_125C.lib
   767f3b878e294b6ce0c5b946c67e08a729999d00f4546c008cb315e81408b1f9  tbuf_chip_slow_1p08V_125C.spef
   b9b1ad903e543e27e38cf2778d86327a3e49a9c2dee7a09b7105b1d719e9159b  tbuf_chip_typ_1p20V_25C.lib
   e862005b6a46c1d56b3495949c5489ff329071905389326b07f98b6046f2b23f  tbuf_chip_typ_1p20V_25C.spef
   d807d793cabe05046d780ab677db678406f1d70a52fd06c00ff6ca94eaf5914b  tbuf_chip_fast_1p32V_m40C.lib
   79831a867a05860f2c4db5d60ee4794d4e631218432ff677fe64e60173a89ad5  tbuf_chip_fast_1p32V_m40C.spef
   e03ef17732d495d0523c9ed94a1b3638c1368ce324e281cbe248166666078898  tbuf_chip_func.sdc
   daf8a6df9bf10bb616481eef5e9eb86a68d30838058fe1b023978247a7d7e5bf  tbuf_chip_bist.sdc
   5308cf4df3b8d88224da71353b81c412180133ffe3a30ff7a947d1b0b42f153d  tbuf_chip_shift.sdc

Commit 24778e6, release 1.1 (run handoff-24778e6)
-------------------------------------------------

A fresh clone of commit 24778e6, the commit of the release runs of release
1.1, with no build folder, ``make handoff`` with the flow's pinned thread
counts (4, and 8 for routing), from 01:31:55 to 01:43:48 on 2026-12-23,
beside the project's own checks of signoff-release-100-1
(runs/signoff.rst). The flow built the routed database of main's layout t3
(DEF checksum 457c6cf6...), and the GDS has the same SHA256 sum as the GDS
that signoff-whole-85-1 and signoff-release-100-1 streamed in their own
clones. The constraints come at both grades: tbuf_chip_MODE.sdc at 85 MHz
(11.75 ns), the same files as in release 1.0, and tbuf_chip_MODE_100.sdc at
100 MHz, which differ from them only in the core period and the crossing
bound (10.0 ns in place of 11.75 ns); the shift mode's constraints are the
same at both grades.

.. code-block:: text

   9917e6233bf4453f3cf422e37c1e8f98321dcb83d5fb9e9982bf3ab5af5133cf  tbuf_chip.gds
   fa8f4624ee47bfc1f57da89395341737c750b050084bfb5932a3411afd91b858  tbuf_chip.lef
   32c5cd6741cebdb03ae029eb3310f9c5dae3852df68d0cb0f89a501698a4085f  tbuf_chip.v
   6469a4712f95c2c8664ed26f67bc42a33513179f508bfb9cced6043a71e5fbcd  tbuf_chip_pg.v
   abd38e73ec1334f14b7343771ad870c29380280cd81e9392b2db89e14bbd40f9  tbuf_chip_slow_1p08V_125C.lib
   9adf912964a51ea65e2240c1b033dfb36032822fbbf07df9d5f7836f47be4da3  tbuf_chip_slow_1p08V_125C.spef
   887d190c3252e8d6332cad533973b7d98a434c4a7d6ef87ca62404525ae6099d  tbuf_chip_typ_1p20V_25C.lib
   336ca1a51ccaf07fce6a8fe938a35dd5fbcb0d07234cc7423909caf2fb8b0990  tbuf_chip_typ_1p20V_25C.spef
   ec93221df9a283c41a73344f4bdd16c62d27b7f958ce0db7c7d567977509d4b3  tbuf_chip_fast_1p32V_m40C.lib
   ecbd56b850550e3b8f431754b95f41a5afa16b6ea9e50d504f1ee8af3faa5ce5  tbuf_chip_fast_1p32V_m40C.spef
   e03ef17732d495d0523c9ed94a1b3638c1368ce324e281cbe248166666078898  tbuf_chip_func.sdc
   855616aa8f5f028cf82b40dd41c66e115671fe1c4272a1e4d58f8d4504951bf6  tbuf_chip_func_100.sdc
   daf8a6df9bf10bb616481eef5e9eb86a68d30838058fe1b023978247a7d7e5bf  tbuf_chip_bist.sdc
   b94d593a3237bbe13799290ea1a658f24799f70ec3c2d870ebc5d926c05c4c12  tbuf_chip_bist_100.sdc
   5308cf4df3b8d88224da71353b81c412180133ffe3a30ff7a947d1b0b42f153d  tbuf_chip_shift.sdc
   5308cf4df3b8d88224da71353b81c412180133ffe3a30ff7a947d1b0b42f153d  tbuf_chip_shift_100.sdc

The Liberty and parasitics views of each corner are written with the
functional constraints at the flow's grade, 100 MHz (the handoff logs read a
worst setup slack of +0.241 ns at the slow corner and a worst hold slack of
+0.068 ns at the fast one, from the platform's extraction); their arcs are
the layout's delays, which do not depend on the grade. The commit has
since passed the release runs of both levels (signoff-release-100-1 and
signoff-release-85-1, runs/signoff.rst), whose GDS has the sum above, so
these are the hand-off views of release 1.1 at both grades.

Commit 4056813, the row-per-cycle tile former (run handoff-4056813)
-------------------------------------------------------------------

``make handoff`` with the flow's pinned thread counts in the clone of
commit 4056813 that signoff-whole-100-2 built, at 23:31 on 2026-12-23,
beside the command of signoff-whole-85-2. The GDS is the one that both
whole runs judged (SHA256 e13fb100...). The constraint views are the same
files as those of release 1.1, since the constraints did not change. The
abstract has the same sum as that of release 1.1, because the pins and
the outline did not change either.

.. code-block:: text

   e13fb1000ede8a8dae2ba9bc94649969356b9e587eb7faae2ad261cdf31b9e33  tbuf_chip.gds
   fa8f4624ee47bfc1f57da89395341737c750b050084bfb5932a3411afd91b858  tbuf_chip.lef
   32330fe651a23dccba67542cd73419a6f8fb4e651c4095ea797bc6d5f271155b  tbuf_chip.v
   3af2b219c07144498735ac5a4b78d9e5005182473126c0d4fb0626324e38c987  tbuf_chip_pg.v
   8a9d89c4577accbbab707f2eea42730c01f0c3b894c00c6fbca470af3ac514d8  tbuf_chip_slow_1p08V_125C.lib
   9b1e3a018479d5ada6d44db745a51eb1bb3b0512d241bcc8fea52c1bfb3a1c52  tbuf_chip_slow_1p08V_125C.spef
   31d283b5247e022d3c29179d636ee1dd8003319052065768d29c8a3d984a0d16  tbuf_chip_typ_1p20V_25C.lib
   3c15887326141715a06c8442198efa2f52ed7094141ac658d72e3f14ed412fba  tbuf_chip_typ_1p20V_25C.spef
   1f096e63afef39bc19159a3b05b4ca1d45400bbc1e8ec7685a6a98ce4ad695fe  tbuf_chip_fast_1p32V_m40C.lib
   6a6d4aefc0be3fab6591e2c431ed189d78b4d18304942ec09c091116998f89b1  tbuf_chip_fast_1p32V_m40C.spef
   e03ef17732d495d0523c9ed94a1b3638c1368ce324e281cbe248166666078898  tbuf_chip_func.sdc
   855616aa8f5f028cf82b40dd41c66e115671fe1c4272a1e4d58f8d4504951bf6  tbuf_chip_func_100.sdc
   daf8a6df9bf10bb616481eef5e9eb86a68d30838058fe1b023978247a7d7e5bf  tbuf_chip_bist.sdc
   b94d593a3237bbe13799290ea1a658f24799f70ec3c2d870ebc5d926c05c4c12  tbuf_chip_bist_100.sdc
   5308cf4df3b8d88224da71353b81c412180133ffe3a30ff7a947d1b0b42f153d  tbuf_chip_shift.sdc
   5308cf4df3b8d88224da71353b81c412180133ffe3a30ff7a947d1b0b42f153d  tbuf_chip_shift_100.sdc

As for release 1.1, the Liberty and parasitics views carry the functional
constraints at 100 MHz; the handoff logs read a worst setup slack of
+0.212 ns at the slow corner and a worst hold slack of +0.082 ns at the fast
one, from the platform's extraction. The commit has no release run, so these
views are not those of a release.

Commit b02e077, the ring writer at one word per clock (run handoff-b02e077)
---------------------------------------------------------------------------

``make handoff`` with the flow's pinned thread counts in the clone of
commit b02e077 that signoff-whole-100-4 built, at 04:58 on 2026-12-24,
beside that run's command. The GDS is the one that the whole runs of this
commit judged (SHA256 69907e72...). The constraint views and the abstract
have the same sums as those of 4056813 and release 1.1, since the
constraints, the pins and the outline did not change.

.. code-block:: text

   69907e724ed9fc0fecd216e297c92d95ca858153b6fa0b7a9c278a143507fff1  tbuf_chip.gds
   fa8f4624ee47bfc1f57da89395341737c750b050084bfb5932a3411afd91b858  tbuf_chip.lef
   978ab08a3c89a2c91ca97f5606443e54457d25b619f9bbcba792294ac3737af0  tbuf_chip.v
   94574d7dd6c0be11131e6a327bb6af7c47295db3b148bf0880fafbb52ce29ff9  tbuf_chip_pg.v
   efec183fca82a329909448f8d4a115b8e54dfb24393454128239cedd915eca4c  tbuf_chip_slow_1p08V_125C.lib
   17a18bf909e54aceced27ea374a2fdd29cc73ed2056dbae874eddd3204343f17  tbuf_chip_slow_1p08V_125C.spef
   3cb05d835f9edd16497df71bd9bc1e62387588f17e24471ae8140bb0dfb019ef  tbuf_chip_typ_1p20V_25C.lib
   08e78f80ac7cc48a52eb1e526d809213d3d6fc4f3e5694beefdf43ea3e25a3c6  tbuf_chip_typ_1p20V_25C.spef
   50e2ec626e025b0c10b7935478af158686ff99fd03423f3bf9aa9da9102ea773  tbuf_chip_fast_1p32V_m40C.lib
   863e8d5ddd6ef20c02212db11353c9541a35aee40011a26b57a0b6b89086816d  tbuf_chip_fast_1p32V_m40C.spef
   e03ef17732d495d0523c9ed94a1b3638c1368ce324e281cbe248166666078898  tbuf_chip_func.sdc
   855616aa8f5f028cf82b40dd41c66e115671fe1c4272a1e4d58f8d4504951bf6  tbuf_chip_func_100.sdc
   daf8a6df9bf10bb616481eef5e9eb86a68d30838058fe1b023978247a7d7e5bf  tbuf_chip_bist.sdc
   b94d593a3237bbe13799290ea1a658f24799f70ec3c2d870ebc5d926c05c4c12  tbuf_chip_bist_100.sdc
   5308cf4df3b8d88224da71353b81c412180133ffe3a30ff7a947d1b0b42f153d  tbuf_chip_shift.sdc
   5308cf4df3b8d88224da71353b81c412180133ffe3a30ff7a947d1b0b42f153d  tbuf_chip_shift_100.sdc

The Liberty and parasitics views carry the functional constraints at
100 MHz; the handoff logs read a worst setup slack of +0.291 ns at the slow
corner and a worst hold slack of +0.085 ns at the fast one, from the
platform's extraction. The commit has no release run, so these views are not
those of a release.
