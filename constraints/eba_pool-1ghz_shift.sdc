# eba_pool constraints of the 1 GHz speed grade, scan shift mode (ps, fF)
set pool_mode shift
source constraints/eba_pool-1ghz.sdc
