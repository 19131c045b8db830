release-8: the release bars on release 1.6
==========================================

After signoff-time-14, ``signoff run --release`` ran on both levels in the same clean checkout of
175132e, each into its own folder under ``build/release``, from 21:15 to 21:33 UTC on 2026-12-23. The
release bars allow no open item, and the lock and the record are compared::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS xcor_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS xcor_top: 31 passed; not applicable: frozen, rebuilt, faults

The slice's run is slice-release-10 and the top's top-release-8. The top's own power target stays a
project row in ``signoff/pending``, which the sign-off does not judge.
