ci-7: CI with the fast build in place of the dense build
========================================================

``.ci/run`` ran on a clean clone of commit 1d02eaa, with an empty build folder
and an empty ``HOME``, from 02:03 to 02:24, beside the detailed route of
run ``fast-1`` on 14 threads. The load rose from 6 to 20 on 15 cores.

.. code-block:: text

   == model: passed in 7 s
   == formal: passed in 659 s
   == sdc: passed in 0 s
   == function: passed in 270 s
   == eco1-function: passed in 68 s
   == lp-function: passed in 12 s
   == dense-function: passed in 12 s
   == fast-source: passed in 0 s
   == fast-function: passed in 11 s
   == place: passed in 1098 s
   == floorplan: passed in 18 s
   == early: passed in 143 s
   check: 15 passed, 0 failed
   real	20m46.999s

CI now builds release 1.4 through global placement in release 1.0's outline,
runs the floorplan check on it and the sign-off's early checks on
``signoff/fwd_engine_fast.toml``, checks the fast configuration's lock and
design, and compares the generated constraints with their configurations
(``scripts/sdc.py --check``, seen to fail on a ``constraints/fast/func.sdc``
with one budget changed by hand). The dense build keeps its lock and design
checks. CI passed in 20 min 47 s, 47 s over its 20-minute aim. The fast
build's synthesis and global placement (``place``, 1,098 s) set the time,
where the formal proof did in ``ci-6``.
