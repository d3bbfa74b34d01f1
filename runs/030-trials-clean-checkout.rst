Trial changes rebuilt on the release checkout
=============================================

On the checkout and build of run 028, after ``make signoff``, the trial
targets rebuilt both trial changes from the committed patches and scripts
and signed them off, with the base top around the partition's trial:

.. code-block:: text

   make trial-signoff-emb_loss3
   SIGNOFF PASS jrx_lane-emb_loss3: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
   make trial-signoff-fec_fail_any
   SIGNOFF PASS jrx_top-fec_fail_any: 31 passed; not applicable: antenna, rebuilt, faults
   make trial-signoff-top-emb_loss3
   SIGNOFF PASS jrx_top-emb_loss3: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each run's record check compared its figures with the rows that runs 025 to
027 wrote and passed: the same cells, the same 19 and 31 rerouted nets, the
same slack and power. ``make trial-checks-top-emb_loss3`` passed flat timing
and capture with the trial partition in all four places, and ``make
trial-spares`` reported the used spares of both trials as before.

The first run of ``make trial-signoff-fec_fail_any`` on commit ``50ecb5e``
signed the top's trial off into a folder of its own under
``build/signoff/trials``. It failed levels ("no run of its own has judged
this GDS") and record (power 20.695 mW against 28.042 mW), because the
sign-off looks for the partition's own run beside the top's and counts the
partitions' power from it. In the build of run 026 such a run stood beside
it. The target now signs the top's trial off into ``build/signoff/full``,
beside the partition's run of ``make signoff`` (commit ``77947a2``), and it
passed there, the checkout pulled to that commit with its build kept. The
partition's trial and the base top around it ran on ``50ecb5e`` and
``77947a2`` respectively, whose differences from the release lie in that
target and in documents.
