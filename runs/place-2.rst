place-2: placement closed at SS with the checks passing
=======================================================

RTL at commit e64b5ad, flow at e7d0325, 8 threads. Synthesis gives 80,851
cells (9,516 um2, 7,110 flip-flops, 18 clock gates). The core is 227.4 by
162.5 um at 53.1% utilization.

.. code-block:: text

   Total cells:                   78677
   Design area 19622 um^2 53% utilization.
   worst slack max 83.1
   tns max 0.0
   Total          4484224        807685           18.01%             0 /  0 /  0
   floorplan check passed: 838 items

.. list-table::
   :header-rows: 1

   * - figure
     - place-1
     - place-2
   * - synthesized cells
     - 80,754
     - 80,851
   * - setup WNS at SS (ps)
     - +70.6
     - +83.1
   * - worst hold (ps, ideal clocks)
     - not read
     - +25.6
   * - SLVT share of cells
     - not read
     - 21.1%
   * - global route overflow
     - not run
     - 0 (18% of resources used)
   * - floorplan check
     - 6 failed
     - 838 passed

The worst paths start at the row unit's stage markers ``u_row.mark[12]`` and
``mark[13]``, which select the operands of the shared adder ``u_add_odd``
through a buffer of fanout 30, and end at ``carry2_state``, ``carry3_state``
and ``j_state`` after 19 to 22 stages. The arrival is 1,098 ps against a
required time of about 1,181 ps, so a clock tree that adds skew there will
show first on these paths.

Not run here: clock tree, routing and every check after placement. Hold is
not repaired yet. Scan chains 0 to 6 hold about 1,009 flip-flops each and
chain 7, on ``pclk``, 45, with no lockup latch, so the chains are not yet
balanced. The SLVT share comes from the flow's own count.

The same flow, rerun by ``make check`` from a clean checkout of commit
71f7c6b (run ``place-3``), gave the same synthesis of 80,851 cells and a
placement of 78,651 cells with WNS +85.0 ps, TNS 0, worst hold +24.4 ps, 0
overflow and an SLVT share of 21.1%. ``place-2`` was made from the working
tree while the scripts were still being edited, so ``place-3`` is the figure of
record for the committed flow.
