# Tool invocations of the project's own checks, included by the Makefile

# Scan flush: the four-state simulator, without cell timing
SCAN_SIMULATOR := poppy sim --top scan_flush_tb -nospecify --timescale 1ns/1ps --threads $(THREADS) --seed 1
export SCAN_SIMULATOR
