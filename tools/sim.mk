# simulator for the own checks: {top} and {files} are filled in by the scripts,
# plusargs are appended, and a non-zero exit or a missing verdict line fails
SIM_RUN ?= poppy sim --threads 4 -nospecify --seed 1 --top {top} -f {files}
export SIM_RUN

# many runs of one compile: each line of {lanes} holds the plusargs of a run,
# whose output lands in SIM_BATCH_LOG with {row} counted from 0
SIM_BATCH ?= poppy batch --plain --threads 1 -nospecify --seed 1 --top {top} -f {files} \
    --lanes {lanes} --out {out} -j {jobs} --timeout {timeout}
SIM_BATCH_LOG ?= {out}/rows/{row}/stdout
# one run annotated from an SDF file ({delays} min or max, under {scope}); every
# timing check is only reported, into {checks}, a tab-separated table with a
# header row and times in ps; the SRAM models, which have no specify block, are
# timed at their pins
SIM_SDF_RUN ?= poppy sim --threads 2 --seed 1 --top {top} -f {files} -sdf {delays}:{scope}={sdf} \
    -tchk_report {checks}
export SIM_BATCH SIM_BATCH_LOG SIM_SDF_RUN

# one run on one simulation thread and one build thread, so that a bench's
# runs can go side by side; {top} and {files} are filled in and plusargs
# appended, and the run exits non-zero on $error
SIM_SINGLE_RUN ?= poppy sim --threads 1 --build-threads 1 -nospecify --seed 1 --top {top} -f {files}
export SIM_SINGLE_RUN
