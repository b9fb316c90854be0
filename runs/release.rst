Release runs
============

Two runs apply the sign-off command's release bars, under which an open item
fails.

The first is ``signoff run signoff/cocoara_dsi.toml --release`` on the
database of the sign-off run of commit 214df43 (``final_signoff.rst``), in the
same checkout. It compared the run's figures with the ``runs/signoff.csv``
that the sign-off run had just recorded::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cocoara_dsi: 30 passed; not applicable: frozen, antenna, levels, faults

The second rebuilt commit 9fdf3a6, which adds to 214df43 the final
timing stage's stop on a negative slack and the documents, from a clean
checkout with an empty build folder, by ``make -j2 signoff
SIGNOFF_FLAGS=--release``. It took 21 minutes. The layout, the views and every figure equal those of the
sign-off run of 214df43, the final timing stage passed its new check, and the
project's own checks passed in the same run::

    PASS  rebuilt      4 of 4 items passed
    PASS  slack        42 of 42 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cocoara_dsi: 30 passed; not applicable: frozen, antenna, levels, faults
    own checks: every check passed

Not checked
-----------

The release runs judge the same database as the sign-off run, so they add the
release bars and the record comparison, and nothing that the layout could
change. What ``final_signoff.rst`` lists as not checked holds here too.
