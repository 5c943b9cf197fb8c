# Every path and wire delay out of an SDF file, so that only its timing checks remain. A
# conditioned path takes two lines, its condition and then its path.
/^ *(COND /d
/^ *(IOPATH /d
/^ *(INTERCONNECT /d
