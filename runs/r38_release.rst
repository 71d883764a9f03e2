Run r38: release 1.8
====================

Run r38 is the release run of commit ``374e058``: a clean clone beside the
locked files, ``build/`` pointing at an empty folder, then ``make signoff
SIGNOFF_FLAGS=--release``, ``make handoff`` and ``make power`` for each
block and ``make handoff-merge``, at the pinned thread counts (four, eight
for detailed routing). It built the three blocks from ``rtl/`` by the whole
flow and judged ``ltm`` under both configurations and each derivative
under its own, each with the lock, its ``[frozen]`` table against release
1.3's pin DEF, its goals and its record (run r37 for every configuration).
The flows, the four sign-off runs and the own checks took 90 minutes
(5,409 s), beside a CI run on the same commit for its first half hour.

Release 1.8 samples each of the crossing's reset copies in exactly one
flip-flop (finding C1 of the review table) and lays out the three blocks
again, with the ECO stage's skew step (C2) and ``ltm_wide``'s leaf slew
(C3), as run r37 records.

Sign-off::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       4 of 4 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 103 s
            note: not a full proof: 552 of 29109 compare points rest on 20000 random cycles
    PASS  goals        17 of 17 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ltm: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  goals        15 of 15 items passed, 0 s
    SIGNOFF PASS ltm_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       2 of 2 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 140 s
            note: not a full proof: 556 of 29109 compare points rest on 20000 random cycles
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ltm_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 89 s
    PASS  equiv        6 of 6 items passed, 148 s
            note: not a full proof: 554 of 29097 compare points rest on 20000 random cycles
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ltm_wide: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``equiv`` check of ``ltm`` gave the same note under both
configurations.

Own checks and hand-off on the same databases:

====================================  ==================  ==================  ==================
Check                                 ``ltm``             ``ltm_compact``     ``ltm_wide``
====================================  ==================  ==================  ==================
check_floorplan                       96 passed           96 passed           90 passed
scan_shift, reset_x, netlist_latency  28, 42, 5 passed    28, 42, 5 passed    28, 42, 5 passed
stages, each grade                    138 passed          138 passed          138 passed
Skew of the ten worst                 -0.9 to +6.1 ps     -3.9 to -1.5 ps     -0.8 to +5.9 ps
hold buffers (and clock buffers)      14 passed           14 passed           14 passed
clock-latency, ``clk`` spread         53.9 ps             58.4 ps             35.5 ps
``make power``, sum equals sign-off   22.969 mW           22.699 mW           22.898 mW
``make handoff``                      15 files passed     13 files passed     13 files passed
====================================  ==================  ==================  ==================

::

    handoff ss: worst setup slack 59.8 ps, worst hold slack 16.9 ps
    handoff tt: worst setup slack 261.8 ps, worst hold slack 11.3 ps
    handoff ff: worst setup slack 348.0 ps, worst hold slack 6.2 ps
    handoff: 13 files in build/ltm_wide/handoff, every check passed
    handoff merge: 340 cell names, 250 defined in more than one block, 0 of them with different content
    handoff merge: 3 blocks merge without a clash, 21 s

Second build
------------

Run r37 built the three layouts from the same committed files in the
working folder. Every file that the release is held to has the same sha256
in both runs:

===============  =======================  ====================================================================
Block            File                     sha256 (runs r37 and r38)
===============  =======================  ====================================================================
``ltm``          ``1_synth.v``            ``a00f35e0c982cb6b1df510d20ed0ca9deeb845a7923e3f1532fe67f3ac2fbe59``
``ltm``          ``10_route_detail.odb``  ``675db174be6c5c96908b755216d8d6b57dcf80b074352b968e3c03b18dbff5ba``
``ltm``          ``final.def``            ``cf0b2bbdddee994c8cbcd1e1019e18b44303c37b7e3f3a4f6c9f95b1d7237894``
``ltm``          ``final.v``              ``2d036e10f8ee3eeea9f1c411fc46f2578ff8d5d5da074876f9da3676aa5359da``
``ltm``          ``final.gds``            ``deb85ccbb772983a956d364642c58e7dde10ddb060da8aced67649c0854a52e7``
``ltm_compact``  ``1_synth.v``            ``28f9bc050d1f312406c51c04f867dea54434b4f5b01697e98933c6a134a9fb2e``
``ltm_compact``  ``10_route_detail.odb``  ``ce184749ad304949abb7c1e047753d67b320c35138c667f5bc3b5c3e1de4d49d``
``ltm_compact``  ``final.def``            ``914935250047b627fa131f7657214cbe15d081fba85bc49cbc4216f73bccf0c1``
``ltm_compact``  ``final.v``              ``82a3c24b401d41801f5477dbbfe996244851194f6b1f788be208be3f51ff6f4f``
``ltm_compact``  ``final.gds``            ``7f3c5fd4019a06f5ae3e293a940298adabad3c3cac948805d771abea447636d8``
``ltm_wide``     ``1_synth.v``            ``875a66ac0b7ecdfa563a91f807f1c4f2495bb2779a16c6b6e2e4b897cb542122``
``ltm_wide``     ``10_route_detail.odb``  ``7f9bdce22830a7392338284acbbe3a9abce330a6ce4cd8fccc583f8579942416``
``ltm_wide``     ``final.def``            ``a4700e1a1d2ea1e4e54e4fb04cea3a79dbf9109d4966f66d2e50caa8751bb026``
``ltm_wide``     ``final.v``              ``63d654e39862ccd24014fe75000eb56963efbf1383d5a68fea39828056ee0785``
``ltm_wide``     ``final.gds``            ``fcf9b60b04d8651f34b29529f654f46b266a489fee803b6bfe0f5e4fca6000f8``
===============  =======================  ====================================================================

The 41 hand-off files of the three blocks are equal to those that ``make
handoff`` wrote from run r37's databases.

The LEF views keep their abstracts: ``ltm.lef`` has release 1.3's sha256
(``1770a221…``), ``ltm_compact.lef`` release 1.6's (``9f9c190d…``), and
``ltm_wide.lef`` differs from ``ltm.lef`` in its name lines only.

CI
--

``.ci/run`` on a clean clone of ``374e058`` with an empty home passed 30 of
30 checks, installs included, in 27 minutes (1,613 s, beside this run's
flows and sign-off). On a clean clone of ``c3add29``, the commit with this
record, it passed 30 of 30 again in 24 minutes (1,463 s).

Not checked
-----------

* The second build of each block ran in the same machine and tools as the
  first. No other machine built them.
* No chip-level library was built from the hand-off views; ``make
  handoff-merge`` merged the three GDS.
* The figures of the memories rest on typical-only views and the assumed
  power, so power and drop are estimates.
