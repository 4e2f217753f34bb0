Runs
====

Each run that decided something has a record beside this file.

=====================  ==================  ========  ========  ======  ========  =====  =================================
run                    stage reached       WNS (ps)  TNS (ps)  hold    overflow  DRC    area
=====================  ==================  ========  ========  ======  ========  =====  =================================
lane-units-synth       synthesis, 4 units  n/a       n/a       n/a     n/a       n/a    fwd 6,950 um2 of cells (61,284)
=====================  ==================  ========  ========  ======  ========  =====  =================================
