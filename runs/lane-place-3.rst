Lane run 3: the pipelined engines placed
========================================

The lane with the pipelined transform engines (commit 44c75a9, the outline
rule of commit 3f27ed4 and the clock-gate clean-up of commit 321cf60) through
placement (``make place-lane RUN=r3``, 8 threads).

========================  =============  =============
figure                    run 2          run 3
========================  =============  =============
cells at synthesis        130,248        127,053
cells at placement        135,758        123,471
flops                     14,055         15,497
WNS at global place (ps)  -612.2         -1.5
WNS at placement (ps)     -610.7         -7.2
TNS at placement (ns)     -402.6         -0.007
utilization at GP         53.7%          51.7%
SLVT at placement         18.0%          15.4%
========================  =============  =============

The one failing endpoint is in RDOQ's distortion pipeline:

.. code-block:: text

   Startpoint: u_quant/stage_coef[0][15]$_DFF_P_
   Endpoint: u_quant/u_cost/product_mid[17]$_DFF_P_
                                    -7.17   slack (VIOLATED)

It is the sign of the coefficient fanning out into the three partial-product
chunks of ``a * q``. Registering the magnitude a stage earlier would clear it.
The extra flops of the pipelining left utilization at 51.7%, inside the 53 +-
1.5 band, with the same 267.84 x 142.56 um outline. The top was not placed
again with this lane, so its figures stay those of run 2. Nothing was routed.
