ci-14: CI beside the release run of release 1.6
===============================================

``.ci/run`` on a clean clone of 7e52041, with an empty ``HOME`` and an empty
build folder, from 22:16 to 22:32 beside ``release-8``: 20 of 20 steps
passed in 15 min 20 s, against 17 min 19 s for ``ci-12`` beside
``release-7``. Revision 1.2's sources and bench (``eco2-source``,
``eco2-function``, lock, design and the twelve bench runs) are the two new
steps, 60 s of it beside release 1.5's flow.

.. code-block:: text

   == eco2-source: passed in 0 s, build/check/eco2-source.log
   == eco2-function: passed in 60 s, build/check/eco2-function.log
   == place: passed in 816 s, build/check/place.log
   == spares: passed in 83 s, build/check/spares.log
   check: 20 passed, 0 failed
   real	15m19.569s
