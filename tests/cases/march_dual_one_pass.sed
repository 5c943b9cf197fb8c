# The run ends after the first pass, so port B never writes in a read-write element
s/^  assign last_operation = last_step && element == LAST_ELEMENT && pass;$/  assign last_operation = last_step \&\& element == LAST_ELEMENT;/
