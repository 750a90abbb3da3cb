# SIMULATION
# Four-state event simulation. Netlists run without delays, so their timing checks are off.
SIM_RUN = poppy sim --threads 3 -nospecify
