# Moresca-TRK sign-off modes at 122.88 MHz

[[mode]]
name = "func"
sdc = ["constraints/moresca_trk_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moresca_trk_shift.sdc"]
