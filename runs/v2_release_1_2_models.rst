======================================================
Run V2: Release 1.2 Timing Models against the Block
======================================================

1 Run
=====

Release 1.2's hand-off views are written from the metal change's own stage
(``psu_1_2``) into ``build/eco/views``, and until this run they had not been
timed against the routed block. ``make compare-views-1-2`` times them on the
ten ports and with the method of release 1.1's comparison (Jonesboro-PSU
Integration Notes, section 7.2). The block side reads the ECO database with
the flow's SPEF of the views and with the extraction of the last whole
sign-off run of ``psu_eco``.

The run used a clean build of commit ``20e00e6`` (release 3.0), whose
release 1.2 final DEF has the hash of run F11. The ECO database, the views
and the sign-off extraction of that build were copied into the build folder,
and the target ran as ``make -o views-1-2 compare-views-1-2``, so nothing was
rebuilt. Release 1.1's comparison (``make -o views compare-views``) ran on
the same build beside it and gave the figures of section 7.2 of the
integration notes unchanged. Each comparison took 9 seconds.

2 Results
=========

The table below gives release 1.2's figures at the SS corner, in ps, as the
target printed them.

================  ======  =====  ===========  =====  =========
Port              Figure  Block  Sign-off RC  Model  Model+OCV
================  ======  =====  ===========  =====  =========
``snd_data[0]``   setup   -25.1  -24.3        -25.1  -25.1
``snd_data[0]``   hold    150.4  150.3        150.4  150.4
``req_valid``     setup   -21.9  -21.7        -21.9  -21.9
``req_valid``     hold    159.5  159.0        159.5  159.5
``res_ready``     setup   -22.9  -21.7        -22.9  -22.9
``res_ready``     hold    177.5  178.2        177.5  177.5
``apb_addr[0]``   setup   383.9  381.2        383.9  383.9
``apb_addr[0]``   hold    -52.7  -49.2        -52.7  -52.7
``apb_wdata[0]``  setup   374.0  372.7        374.0  374.0
``apb_wdata[0]``  hold    -42.1  -40.1        -42.1  -42.1
``res_valid``     late    553.3  547.6        527.4  553.8
``res_valid``     early   417.1  411.3        439.0  417.1
``req_ready``     late    553.3  546.0        527.4  553.8
``req_ready``     early   430.9  422.5        453.4  430.7
``res_data[0]``   late    446.2  443.2        425.2  446.5
``res_data[0]``   early   372.3  369.4        391.6  372.0
``apb_rdata[0]``  late    432.8  428.4        412.1  432.8
``apb_rdata[0]``  early   369.1  365.4        388.3  368.9
``apb_ready``     late    612.8  606.3        583.6  612.8
``apb_ready``     early   371.9  369.4        391.3  371.7
================  ======  =====  ===========  =====  =========

The worst rows at FF are those of ``req_ready``, from
``build/eco/views/compare_fast.txt``:

.. code-block:: text

   port           figure     block  sign-off     model      +OCV    -block -sign-off
   req_ready      late       317.2     314.4     302.3     317.4       0.2       3.0
   req_ready      early      240.5     237.4     253.0     240.3      -0.2       2.9

The worst differences of each kind are compared with release 1.1's in the
next table, in ps. A positive difference of a clock-to-output arc means that
the model with the 5% OCV is later than the block.

====================================================  ============  ============
Difference                                            1.1 (F9)      1.2 (V2)
====================================================  ============  ============
Setup and hold needs, model against the flow's SPEF   0.0           0.0
Setup and hold needs, model against the sign-off RC   3.4           3.5
Arcs with OCV against the flow's SPEF                 0.5           0.5
Late arcs against the sign-off RC, SS / FF            +7.1 / +2.9   +7.8 / +3.0
Early arcs against the sign-off RC, SS / FF           +8.2 / +3.0   +8.2 / +2.9
====================================================  ============  ============

Release 1.2's models therefore match its block as release 1.1's match
theirs. The early arcs, which are optimistic for hold, stay within the 9 ps
of hold margin that the chip keeps on the block's outputs, so that margin
holds for release 1.2 as well. The late arcs of ``res_valid`` and
``req_ready`` are about 19 ps later than release 1.1's at SS and 11 ps at FF,
in the block and in the models alike, and every other figure moved by at
most 0.6 ps.

3 Not Run
=========

Only the ten ports of the comparison were timed, in the functional mode at
SS and FF. The shift mode's constraints and the other ports were not
compared, and the views were not rebuilt by this run. The chip's flat timing
was not run.
