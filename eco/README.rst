Metal-only fix of ``status[3]``
===============================

These files made the metal-only fix that widens ``status[3]`` to the run overflow (``runs/eco_status_run_overflow.rst``): the RTL, model, case and manual patch, the layout script, its make rules and the fix's design file. The fix was made on the routed top of release 1.2 as release 1.2.1 (commit ``a059f7a``), of release 1.3 as release 1.3.1 (commit ``b887df9``) and of release 1.3.2 as release 1.3.3 (commit ``2358f8e``), and the files build and sign it off at those commits (``make signoff``). From release 1.4 the change is part of the RTL and the layout, so the Makefile no longer includes these rules, and neither the build nor CI runs them. The sign-off configuration of the fix is ``eco/svendborg_aoi_eco.toml``, which stands in ``signoff/`` at those commits.
