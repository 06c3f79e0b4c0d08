ECO probe on the eight-lane routed database
===========================================

The ECO stage (``flow/eco.tcl``) had never run. Its steps up to the
incremental route were run on the routed database of the first sign-off run
(d86b222, LANES = 8), with 2 threads beside the four-lane route, to find
faults in the script before a four-lane routed database exists. The run was
stopped in setup repair when the route needed the memory.

Extraction with the sign-off cut resistances gave the sign-off figures
exactly:

.. code-block:: text

   ss setup wns -97.0 ps, tns -7469.0 ps
   ss hold wns 11.5 ps, tns 0.0 ps
   ff setup wns 181.5 ps, tns 0.0 ps
   ff hold wns -2.6 ps, tns -15.2 ps

repair_design fixed 75 slew violations with 80 buffers. Setup repair then
took the worst slack from -97.0 to -22.3 ps by resizing alone (120 cells, no
buffer), and stalled there for 80 iterations on one clock-gating check:

.. code-block:: text

        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -96.995 |    -8401.6 |    -6869.2 |    361 | u_merge/u_region/oversize_q$_DFF_P_/D
      100* |       0 |      86 |        0 |      0 |    13 |    +0.0% |  -22.700 |    -7172.6 |    -2732.4 |    361 | u_merge/u_region/oversize_q$_DFF_P_/D
      190* |       0 |     120 |        0 |      0 |    16 |    +0.0% |  -22.275 |    -6988.4 |    -2357.9 |    361 | u_resample/u_port/g_entry[5].u_entry_gate/u_icg/ENA

The enable of a resampler output gate comes from ``crop_tready``, whose 380
ps input budget, four hold buffers on the input and a long wire to the gate
leave too little for the gate's setup time. Placement parasitics on the
four-lane global route database show the same class first
(``u_resample/u_port/u_user_gate/u_icg/ENA`` at -67.9 ps), followed by the
``m_axi_araddr`` registers at -32 ps.

The stage's cfg_clk balance, measured with both corners loaded, read core_clk
less cfg_clk as -18.0 ps at SS and +4.4 ps at FF and so changed nothing. The
own clock balance check, which loads one corner a session, reads -128.7 ps
at SS on the same database, with and without the cut resistances, so with
both corners loaded the generated clock reads about 110 ps early. On the
four-lane tree database, with placement parasitics, both methods agree
within 5 ps (-12.1 against -16.5 ps at SS, +4.0 against +3.8 ps at FF). The
ECO stage now takes the differences from the own check, run on the routed
database one corner at a time, and measures only the delay of one buffer
itself (commit 6dd2e65).

Not run: the stage's buffer count on real figures, its incremental route and
its reports after repair.
