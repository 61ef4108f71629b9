ci-11: CI with the spare build's chain
=======================================

``.ci/run`` ran on a clean clone of 492e7fa at ``nice 19``, beside the
routes of ``closure-8`` and ``signoff-spare-1``, from 15:46 to 17:35, so its
step times say nothing of CI's length. It ran release 1.5's chain through
global placement in place of release 1.4's, and the spare stage with the
spare check on that database beside the floorplan check and the early
sign-off. 17 of 18 steps passed; the spare step failed after 1 s:

.. code-block:: text

   rm: cannot remove 'build/spare/src': Is a directory
   make[1]: *** [Makefile:208: spare-src] Error 1

Both checks of the global placement went through ``spare-%``, whose first
step makes the spare sources again, so the two makes removed and copied the
same folder at once. From 6a729b9 the two checks run without making the
sources, which the global placement step has made. In the same clone, at
6a729b9, the two ran side by side and passed: the floorplan check (842
items, 3 skipped at a global placement) and the spare step, whose check
passed on the spare stage's trial database and caught all six faults
(``spare-plan-1``).
