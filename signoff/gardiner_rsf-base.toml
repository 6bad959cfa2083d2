# Gardiner-RSF sign-off settings of the base revision alone: none, since the base has no spare cells
