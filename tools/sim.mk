# simulator for the own checks: {top} and {files} are filled in by the scripts,
# plusargs are appended, and a non-zero exit or a missing verdict line fails
SIM_RUN ?= poppy sim --threads 4 -nospecify --seed 1 --top {top} -f {files}
export SIM_RUN
