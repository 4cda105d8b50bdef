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
