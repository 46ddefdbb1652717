# Moresca-TRK sign-off modes of the speed grade at 138.24 MHz

[[mode]]
name = "func"
sdc = ["constraints/moresca_trk_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moresca_trk_shift.sdc"]
