Release 1.3: the release bars
=============================

``signoff run signoff/LEVEL.toml --release`` ran on the checkout and build
of run 028, commit ``50ecb5e``, one level after the other, each into its
own folder under ``build/signoff/release``. Both passed with nothing open:

.. code-block:: text

   SIGNOFF PASS jrx_lane: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
   SIGNOFF PASS jrx_top: 31 passed; not applicable: frozen, antenna, rebuilt

The partition's run took 8 min 21 s and the top's 12 min 11 s. Their
figures equal those of run 028: power 1.837 mW and 28.041 mW, setup
+245.6 ps and +26.8 ps at SS, hold +11.2 ps and +9.5 ps at FF, and the
record check passed at both levels. The faults check ran the three clock
gate faults at the top and the bank gate fault in the partition, and each
failed the clock gate check as it must.
