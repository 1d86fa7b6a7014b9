###################################################
R05 Lane placement trials at three lanes (failed)
###################################################

Trials that moved the lanes or the padding to relieve the channel mouths of
R04. Each was judged at global route or earlier, and none was kept.

===========================================  ==========  ===================
Trial                                        Adjust.     Result
===========================================  ==========  ===================
Lanes fenced into the spine south of the     R04's       overflow 46,871
corridor during global placement
Lanes and scheduler fenced into the whole    R04's       setup WNS -2.968 ns
spine                                                    after the tree;
                                                         stopped
Lanes, scheduler and registers fenced into   0.1         overflow 14,312
the whole spine
Two sites of padding on the lanes            0.1         overflow 3,646
Two sites of padding on every padded unit    0.1         overflow 3,101
No padding                                   0.1         overflow 1,438
Padding on the lanes alone                   0.1         overflow 3,124
Soft blockage over the last 36 um of each    0.1         overflow 1,039
lane channel's spine end (after R07's fix)
The same over 72 um                          0.1         overflow 812
===========================================  ==========  ===================

The padding trials ran on R06's placement with the gap blockages, against
1,906 with the committed padding; the mouth blockages ran on R07's, against
84.

The fences emptied the spine of everything else, so the channels filled to
about 70% and took the traceback, the estimator and the lag products, whose
buses then crossed the mouths in place of the lanes'; the scheduler's
crossbar muxes stayed in the west channel, and timing-driven placement added
about 7,000 rebuffering cells. The mouth blockages moved the load to the
strips between the macro columns and the die edge, where the vertical
routes between channels on the same side run.
