r23: stricter antenna check on both levels
==========================================

The kit's antenna deck sets one diode flag for a whole net, so a gate counts as protected at every metal layer once
any diffusion joins its net, even where only a higher metal makes that joint. The top's nets into the partitions
rely on diodes that the flow places beside the partition pins, and the partition's abstract carries no antenna
values. ``scripts/strict_antenna.sh`` derives a copy of the kit's deck at run time in which a diode counts for a
layer only when the net reaches it through that layer or below, and ``scripts/antenna_report.py`` judges each marked
gate by its worst cumulative ratio. A ratio up to 1.1 times the rule (220 against 200) may stand.

``make antenna-probe`` builds two small layouts: a 0.13 um2 gate on a Metal1 plate of about 117 um2 (ratio 918) whose
driver's diffusion joins on Metal1 in one and only through Metal2 in the other. The kit's deck passes both. The
stricter check passes the first and fails the second at Metal1, as the probe target requires.

=============================== ============================ ====================== ==========
Layout                          GDS                          Gates marked           Run time
=============================== ============================ ====================== ==========
``band_beamformer``, run r19    3de8dda6c4e4                 0                      11 minutes
``hengelo_bf``, run r21         fcdaf910d14d                 0                      34 minutes
=============================== ============================ ====================== ==========

Both runs took one core. The check is not part of CI, since the top's run alone is longer than CI's aim; it runs with
``make antenna-band`` and ``make antenna-top``.
