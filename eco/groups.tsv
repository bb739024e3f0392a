# Endpoint groups of the security-state patch: pattern, group, reason.
# The first pattern that matches an endpoint names its group; * is the only wildcard.
reg:g_way[0].u_way.*	way 0	the hit at E3 also needs the stored state, corrected from tag bits 50:49, to equal the pass state
reg:g_way[1].u_way.*	way 1	the hit at E3 also needs the stored state, corrected from tag bits 50:49, to equal the pass state
reg:g_way[2].u_way.*	way 2	the hit at E3 also needs the stored state, corrected from tag bits 50:49, to equal the pass state
reg:g_way[3].u_way.*	way 3	the hit at E3 also needs the stored state, corrected from tag bits 50:49, to equal the pass state
reg:g_way[4].u_way.*	way 4	the hit at E3 also needs the stored state, corrected from tag bits 50:49, to equal the pass state
reg:g_way[5].u_way.*	way 5	the hit at E3 also needs the stored state, corrected from tag bits 50:49, to equal the pass state
reg:g_way[6].u_way.*	way 6	the hit at E3 also needs the stored state, corrected from tag bits 50:49, to equal the pass state
reg:g_way[7].u_way.*	way 7	the hit at E3 also needs the stored state, corrected from tag bits 50:49, to equal the pass state
reg:g_way[8].u_way.*	way 8	the hit at E3 also needs the stored state, corrected from tag bits 50:49, to equal the pass state
reg:g_way[9].u_way.*	way 9	the hit at E3 also needs the stored state, corrected from tag bits 50:49, to equal the pass state
reg:u_front.*	request slots	the state is taken with the request and held in each request slot for replays and retries
reg:u_arbiter.*	pass pipeline	the pass carries the state of its request or slot from E1 to E3
reg:u_trackers.*	trackers	the tracker key holds the state, and the miss check compares it
reg:u_fill.*	fill write	the tag word of a fill carries the tracker state in bits 50:49 through the SEC-DED encoder
reg:u_regs.*	ID register	the ID register reads version 2
