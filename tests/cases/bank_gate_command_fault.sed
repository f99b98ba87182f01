# Drop the MTU command term from the read candidates, so a command opens
# its bank only when its lane offers no update
s/extra_valid & (extra_command | ~(lane_valid & lane_update)) & {2{~clearing}};/extra_valid \& ~(lane_valid \& lane_update) \& {2{~clearing}};/
