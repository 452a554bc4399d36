#!/usr/bin/env bash
# Damage a database in place with one of the OpenROAD scripts beside this one
set -eu -o pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 SCRIPT DATABASE" >&2
  exit 2
fi
script=$(dirname "$0")/$1.tcl
database=$2
[ -f "$script" ] || { echo "no $script"; exit 1; }
[ -f "$database" ] || { echo "no $database"; exit 1; }

FAULT_DATABASE=$database openroad -no_init -no_splash -threads 1 -exit "$script"
