# eba_pool constraints, scan shift mode (ps, fF)
set pool_mode shift
source constraints/eba_pool.sdc
