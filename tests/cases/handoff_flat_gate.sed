# Turns the exclusive-or that forms bit 11 of a lane's A-term sum into an or
s/^\( *\)sg13g2_xor2_1 _11996_ (/\1sg13g2_or2_1 _11996_ (/
