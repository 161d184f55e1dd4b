# Simulator command of the scan shift test. scripts/scan_shift.py fills in
# the file list and the testbench top. The kit's cell models carry specify
# blocks that the shift test does not need, so they are left out.
SCAN_SHIFT_SIMULATOR = poppy sim -nospecify --threads 4 -f {files} --top {top}
