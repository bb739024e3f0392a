# Endpoint groups whose cones the patch copies whole from the revised
# synthesis: pattern, group, reason. Joined to the frozen tag decoders of ways
# 0 and 1, which synthesis of the revised RTL builds differently, these
# registers were left undecided by the sign-off's equivalence proof.
reg:g_way[0].u_way.stored_*	way 0 tag decode	the tag decode is taken whole from the revised synthesis, so that its proof is structural
reg:g_way[0].u_way.*_tag_e2*	way 0 tag decode	the tag decode is taken whole from the revised synthesis, so that its proof is structural
reg:g_way[1].u_way.stored_*	way 1 tag decode	the tag decode is taken whole from the revised synthesis, so that its proof is structural
reg:g_way[1].u_way.*_tag_e2*	way 1 tag decode	the tag decode is taken whole from the revised synthesis, so that its proof is structural
