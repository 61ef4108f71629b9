ci-6: CI beside the release builds
==================================

``.ci/run`` ran on a clean clone of commit 89bbabd, with an empty build folder
and an empty ``HOME``, from 22:43 to 23:13, while the machine ran release
1.0's ECO, finish and views stages and its sign-off, and the ECO database
of release 1.1 (``closure-5``). The load rose from 4 to 28 on 15 cores.

.. code-block:: text

   == model: exit 0 after 6 s
   == function: exit 0 after 262 s
   == eco1-function: exit 0 after 56 s
   == lp-function: exit 0 after 9 s
   == dense-function: exit 0 after 10 s
   == place: exit 0 after 787 s
   == floorplan: exit 0 after 10 s
   == early: exit 0 after 109 s
   == formal: exit 0 after 1790 s
   check: 12 passed, 0 failed
   EXIT 0 in 1795 s

CI passed in 29 min 55 s, over its 20-minute aim. The formal proof
(``tests/formal``), which runs beside the other steps, took 1,790 s here
against 572 s on the quieter machine of ``ci-5``, and set the time. Since
``ci-5`` the flow changed only past global placement (the ECO stage's
swaps), which CI does not run, and the reset check, which CI does not run.
