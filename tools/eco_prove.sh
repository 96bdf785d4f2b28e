#!/bin/sh
# ------------------------------------------------------------------------------
# eco_prove.sh: eqcheck on one tap net against its function
# ------------------------------------------------------------------------------

# The folder holds in/golden.v, in/candidate.v (top tap) and libraries.txt.
# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the folder's real path with the inputs one folder below. Its exit
# code passes through: 0 equal, 1 different, anything else no answer.
set -eu
folder=$(realpath "$1")
cd "$folder"

libraries=$(sed "s/.*/'&'/" libraries.txt | paste -sd, - | sed 's/,/, /g')

{
  echo "input_paths: [in/golden.v, in/candidate.v]"
  echo "verilog_design1_top: tap"
  echo "verilog_design2_top: tap"
  echo "liberty_files: [$libraries]"
  echo "budget_wall_s: 300"
  echo "threads: 1"
  echo "report_json: report.json"
} > job.yaml

exec eqcheck --config job.yaml > prove.log 2>&1
