Release 1.5: release bars and records
=====================================

In the checkout of run 042, ``signoff run --release`` judged each of the
eight configurations, each into ``build/signoff/release/NAME`` and each top
with its own grade's partition run from that folder. Nothing was open, and
all eight passed:

.. code-block:: text

   jrx_lane            SIGNOFF PASS jrx_lane: 29 passed, 428 s
   jrx_lane_fast       SIGNOFF PASS jrx_lane_fast: 29 passed, 369 s
   jrx_top             SIGNOFF PASS jrx_top: 31 passed, 443 s
   jrx_top_fast        SIGNOFF PASS jrx_top_fast: 31 passed, 482 s
   jrx_lane_west       SIGNOFF PASS jrx_lane_west: 29 passed, 418 s
   jrx_lane_west_fast  SIGNOFF PASS jrx_lane_west_fast: 29 passed, 427 s
   jrx_top_west        SIGNOFF PASS jrx_top_west: 31 passed, 704 s
   jrx_top_west_fast   SIGNOFF PASS jrx_top_west_fast: 31 passed, 654 s

Each run compared its figures with ``runs/signoff.csv`` of the release
commit: release 1.4's rows from run 035 and the derivative's from run 040.
The sign-off command refuses ``--record`` together with ``--release``, so the
records were renewed in runs of their own. Release 1.4's four
configurations were signed off again with ``--record`` in the same checkout
(``build/signoff/record/NAME``), each SIGNOFF PASS (28, 28, 30 and 30
passed, with the record item not applicable because the run writes it).
They wrote exactly the rows already in the file, which run 035 had written
from the same layouts, so ``runs/signoff.csv`` did not change. The
derivative's rows are run 040's, whose layouts run 042 rebuilt byte-equal,
so the file holds renewed figures for all eight configurations.
