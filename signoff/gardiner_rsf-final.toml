# Gardiner-RSF sign-off settings of the final revision alone

# Spare flops
[[allow]]
what = "undriven"
names = ["spare_*_flop.CLK"]
reason = "each spare flop's clock pin is held low through its cluster's tie cell until a metal-only change connects it to a leaf of the clk tree"
