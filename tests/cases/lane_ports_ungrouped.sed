# A lane pin that none of the port groups takes, as a new port would be
1a\
ungrouped  u_lane1 spare_in  0 groups
