# The block's window without the lanes' own runs of that window: each lane then counts at its whole-run sign-off figure
/^macro_mw\.iqc_lane/d
