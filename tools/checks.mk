# Simulator of the own checks: four states, specify blocks off, $(1) the top
CHECK_SIM = poppy sim --threads 3 --build-threads 3 --timescale 1ns/1ps -nospecify --top $(1)
