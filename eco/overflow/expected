eco_spares: overflow_shadow_
(sdfhx1) has no free spare within 40 um of its target
the nearest free sdfhx1 is spare_
