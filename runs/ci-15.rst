ci-15: CI at release 1.6's records
==================================

``.ci/run`` on a clean clone of 706e9b7, with an empty ``HOME`` and an empty
build folder, with nothing beside it: 20 of 20 steps passed in 11 min 57 s
(``ci-13``: 12 min 31 s for 18 steps). Revision 1.2's bench on its RTL
(``eco2-function``) took 52 s beside release 1.5's flow through global
placement.

.. code-block:: text

   == eco2-function: exit 0 after 52 s
   check: 20 passed, 0 failed
   real	11m57.335s
