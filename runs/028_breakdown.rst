Run 028: where the streaming power goes
=======================================

The breakdown is ``make power-breakdown`` on a sign-off power run. The
baseline of release 1.3 (run 028) has not reached sign-off yet
(runs/028_baseline.rst), so the breakdown below is taken on release 1.2's
layout of run 027 with the stream window (``signoff run ... --only power,ir``,
159.6 mW). Release 1.2 has the baseline's function, bench, workload and flow
settings, and its tree and repair come from the same scripts, so the shares
are expected to carry over; the breakdown is to be taken again on the
baseline's own sign-off run. The whole-run breakdown of release 1.1 (111.2 mW)
was run as well and has the same leaders. Each run took about 100 s.

Groups and units
----------------

::

    group          report.json      %  instances.tsv
    clock               55.994   35.1         55.994
    sequential          53.217   33.3         53.217
    combinational       14.813    9.3         14.813
    macro               35.594   22.3         35.594
    total              159.617  100.0        159.617

================== ======= =========== ============= ====== =======
unit (mW)          clock   sequential  combinational macro  total
================== ======= =========== ============= ====== =======
u_flat_field       0.000   7.552       3.416         12.014 22.982
u_smooth           0.000   5.129       1.788         13.480 20.397
u_labeler          0.554   12.497      1.490         3.997  18.538
u_feature_store    0.426   14.155      3.370         6.102  24.055
u_record_out       0.000   4.673       2.072         0.000  6.745
u_run_sums         0.000   4.089       2.289         0.000  6.378
u_regs, u_mbist    0.000   1.437       0.005         0.000  1.442
clock and reset    55.013  0.043       0.021         0.000  55.078
other              0.000   3.641       0.362         0.000  4.003
================== ======= =========== ============= ====== =======

The feature store row sums its seven slices and its own logic; "other"
holds the pixel input, run detection and the top-level registers. Cells
named by synthesis (_NNNNN_ and repair cells, 14.8 mW) take the unit of the
loads they drive; 5 cells with no power stay unassigned.

The clock
---------

::

    cell            count  internal  switching   total  % of power
    sg13g2_buf_16    4603    34.721     19.554  54.282        34.0
    sg13g2_buf_8       45     0.442      0.029   0.471         0.3
    sg13g2_inv_*      545     0.235      0.000   0.235         0.1
    sg13g2_slgcp_1    448     0.967      0.023   0.989         0.6

    name or kind   count   total
    clkbuf          3360  20.851
    clkbuf_leaf     1020  28.096
    clkload          688   2.647
    delaybuf         121   3.277

Of the 21 levels below ``u_clock_mux``, levels 17 and 18 hold 2,305 buffers
and 38.9 mW, and drive 9,675 of the 16,683 register clock pins. The 688
``clkload`` cells are the tree builder's dummy loads, with no output net. The
clock-net capacitance at the typical corner is 262.2 pF: 49.7 pF of register
clock pins, 83.2 pF of buffer inputs, 126.9 pF of wire and 2.3 pF of gate and
macro clock pins, switching 19.6 mW. The buffers' own internal power,
34.7 mW, is the largest single part, and it scales with the buffers' size.

Clock gates
-----------

The 448 gates are open in 1.34% of stream cycles on average, and the 10,059
registers behind them see a register-weighted share of 3.15%. The 256 labeler
key and root gates (2,048 registers) are open in less than 0.02%, the
slice slot gates in 1.02%, ``u_ctl_gate`` in 50% and ``u_rewrite_gate`` in
99.4%.

Registers without a gate
------------------------

The 6,624 ungated registers take 36.7 mW at their clock pins. A gate on a
group would save that power on every edge that loads nothing, 33.6 mW in all
before the cost of the gates and their branches::

    register group                                  count  share %  clock-pin power  saving
    u_labeler.label_state[*]                          768     0.11            4.672   4.667
    u_record_out.beat[*]                              361     3.01            1.948   1.889
    u_labeler.label_line[*]                           256     0.13            1.524   1.522
    u_labeler.select_hit[*]                           128     0.00            0.828   0.828
    u_labeler.entry_valid[*]                          128     0.01            0.821   0.821
    u_flat_field.line_pipe[*]                         120     0.02            0.727   0.726
    u_regs.count[*]                                    96     0.22            0.598   0.597
    u_flat_field.coef_q[*]                            128    24.12            0.684   0.519
    u_run_sums.ad_sumsq[*]                             96    11.05            0.463   0.412

By unit, the labeler's groups add up to 11.4 mW of that saving, the run sums'
to 2.5 mW (of which the square pipeline, loaded in every cycle, is not
gateable), the SRAM wrappers' BIST collar registers to about 1.5 mW and the
BIST controller's to 0.13 mW. The pixel, flat-field, smoothing and
run-detection data registers load in most stream cycles, as expected.

What follows
------------

The clock buffers are the lever: sizing them to their load takes most of
their 34.7 mW of internal power and most of the 83.2 pF of buffer inputs,
and dropping the dummy loads takes 2.6 mW. Gating would add at most a few
mW outside the labeler. The split is derived in the specification (Power).
