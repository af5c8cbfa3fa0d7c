CI run C1
=========

``.ci/run`` was run in a clean clone of commit 5b68eea, with the lock
folder beside it, an empty HOME and no build cache. It passed in 10 min
49 s (43 min of processor time)::

    === make ci: passed
    4 passed, 0 failed

=================== ============================================ =========
Step                Result                                       Time
=================== ============================================ =========
lock, design, bench PASS at every level; bench figures           about 40 s
                    ``line_rate_permille`` 1000 and              a level
                    ``zero_line_latency_cycles`` 15
mutants             PASS at every level (see the mutants record) 70 to 154 s
walker flow         synthesis, floorplan and global placement;   about 3 min
                    floorplan and scan check passed, and failed
                    as expected on a turned macro and on M8 as
                    the top routing layer
early               PARTIAL with every judged item passing: the  about 3 min
                    walker on its globally placed database, the
                    bank and the top on their netlists
four-state          no unknown control output after reset        about 20 s
=================== ============================================ =========

Coverage was not part of C1; it passed at every level in a separate run
(``signoff run --only coverage``) on the same RTL and joins CI at RTL
freeze.
