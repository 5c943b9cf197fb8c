# A slack line cut short after its figure, as a report written by a run that stopped
/^slack  u_lane2 tbl_ hold /s/  [^ ]* -> .*$//
