# Sign-off modes of the 138.67 MHz block and its ECOs. The constraints take
# the base's periods when SPEED_GRADE is unset.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/scan.sdc"]
