# BAD INPUT
# Limits that no tree meets, so both clock reports must fail.
set skew_limit 1.0
set crossing_skew_limit 1.0
