# Every triplet field is written; laypnr leaves the typical one empty otherwise. Arcs from
# inputs that the timer holds constant (tie cells) are computed too, instead of being
# written as 0.
write_sdf -include_typ -compute_unused_arcs -digits 3 $::env(SDF_FILE)
