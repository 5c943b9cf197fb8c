# Limits below the measured figures, for the checks' refusal targets
CASE_SKEW_LIMIT_NS := 0.05
CASE_IR_LIMIT_PCT := 0.01
CASE_MAX_SLEW_NS := 0.05
