# The fail bits shown as soon as the run's result is taken, before done
s/^  assign fail = done ? fail_found : '0;$/  assign fail = fail_found;/
