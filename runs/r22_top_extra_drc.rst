r22: the kit's extra DRC rules on the final top layout
======================================================

``signoff run signoff/hengelo_bf_drc.toml --only drc -j 1 --out build/signoff/top_drc_extra`` ran the kit's deck
with its extra rules on the top GDS of run r21 (commit 395a323, fcdaf910d14d) on one core. It passed, 3 of 3 items,
in 10,092 s (168 minutes). The partition is a black box there, passed in the partition's own sign-off (run r19),
and density was not checked.

    PASS  drc          3 of 3 items passed, 10092 s
            note: black boxes, not checked inside: band_beamformer (passed in build/signoff/band_beamformer/report.json)
            note: density was not checked
