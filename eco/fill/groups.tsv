# Endpoint groups of the stray-fill patch: pattern, group, reason.
# The first pattern that matches an endpoint names its group; * is the only wildcard.
reg:u_fill.*	fill acceptance	a fill is accepted only if its tracker is walking and does not send its miss at that edge; any other fill is stray, counts as no fill event, and loads the stray holder
reg:u_trackers.*	tracker store	a tracker takes the walk result, closes and updates its pending write only on an accepted fill
gate:u_trackers.*	tracker result gates	the result register of a tracker is clocked only on an accepted fill
reg:u_regs.*	ID register	the ID register reads version 3
