fit_region: a placement region for the fit array, to detailed placement
=====================================================================

In route_8 the candidate store stood in band U beside the gather, and the
placer drew one fit column and parts of the multipliers after it: column 1's
accumulators at y = 1,096 to 1,134 um, and the gate that drives ``product[5]``
of column 0 at y = 1,081 um, 500 um from its register in band L (4.1 ns of
slew at sign-off). The plan puts the fit array in band L between K0 and K1,
K2. We tried to hold it there with an inclusive placement region, on the
synthesized netlist of commit e4bf7e9 (route_9's).

The region held the fit array's and chi-square's registers and
``u_back.result``, with every cell in front of the products, accumulators,
squares and results back to the next registers (23,392 cells, 279,000 um2),
over band L east of the crossing's west edge (843.4 to 2,296.8 um by 202.7 to
619.9 um).

.. list-table:: func, slow corner, placement parasitics, ideal clocks
   :header-rows: 1

   * - build
     - global placement
     - detailed placement
   * - route_9 (no region, 8 threads)
     - -0.84 ns, TNS -8.78 ns
     - -0.07 ns, TNS -0.19 ns
   * - region, trial session (3 threads)
     - -0.04 ns, TNS -0.05 ns
     - not run
   * - region, flow (commit f9c0441, 6 threads)
     - -0.59 ns, TNS -2.79 ns
     - -1.10 ns, TNS -14.04 ns (region removed before legalizing)

Two things went wrong. The legalizer took the 23,392 cells of the region's
group for over 15 minutes on one thread without finishing, so commit 98df9d4
removed the region before legalizing. The worse fault is that global placement
kept the cells outside the group away from the region's box, although the
region was inclusive. The registers of the constant read word and of words 0
and 4, which feed the multipliers' coefficient selects, stood 108 of 1,920
inside the box against 1,643 without the region, most of them at the west end
of band L. The
worst path after detailed placement ran from ``u_back.read_word[147]`` at
x = 15.8 um to ``product[25]`` of column 6 at x = 1,807.7 um.

A region over the whole back end except the candidate store and the
enumerator (29,144 cells, 427,000 um2) stopped global placement with
``GPL-0301 Utilization 112.711 % exceeds 100%`` at the flow's density of 0.6.

Both region commits were reverted (71584ec, 5b6b85a), and route_9 runs without
a region. A region that holds the constant word registers with the fit array
needs a wider box or a higher density inside it, which keeps the stereo units
of band L's west end out of it. Not tried.
