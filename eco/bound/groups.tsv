# Endpoint groups of the bounded-wait patch: pattern, group, reason.
# The first pattern that matches an endpoint names its group; * is the only wildcard.
reg:u_front.e3_reserved*	allocation decisions	whether the pass at E3 holds a reservation, and whether the free trackers outnumber the waiting and reserved slots by two, are decided one edge ahead of the miss check
reg:u_front.queue_surplus*	allocation decisions	whether the pass at E3 holds a reservation, and whether the free trackers outnumber the waiting and reserved slots by two, are decided one edge ahead of the miss check
reg:u_front.queue_*	wait queue	a slot that must wait for a tracker joins the back of the queue, and the front slot leaves it while more trackers are free than are reserved
reg:u_front.reserved_count*	reservations	a slot that leaves the queue holds a reservation until its retry pass hits, waits on a tracker or takes one
reg:u_front.awaiting_count*	reservation order	reserved slots get their first retry pass in the order in which they were reserved
reg:u_front.grant_head*	reservation order	reserved slots get their first retry pass in the order in which they were reserved
reg:u_front.g_slot*.awaiting*	reservation order	reserved slots get their first retry pass in the order in which they were reserved
reg:u_front.g_slot*.reserved*	reservations	a slot that leaves the queue holds a reservation until its retry pass hits, waits on a tracker or takes one
reg:u_front.g_slot*	request slots	a waiting slot gets its retry pass only when it leaves the front of the queue
reg:u_front.ready_q*	req_ready	req_ready is held low while a reserved retry pass waits for its slot
reg:u_trackers.*	tracker allocation	a miss takes a free tracker only when allocation is allowed, and otherwise waits
gate:u_trackers.*	tracker allocation	a miss takes a free tracker only when allocation is allowed, and otherwise waits
reg:u_regs.u_core_regs.*	error log	a stray fill that finds the holder full is kept in the lost flag until the log holds or takes an event, which then shows overflow
gate:u_regs.u_core_regs.*	error log	the log's clock gate also opens while a lost stray fill waits for an event
reg:u_regs.u_bridge_core.*	ID register	the ID register reads version 4
