#!/usr/bin/env bash
# the commands that the build and its checks run
set -euo pipefail
for command in signoff gatesyn laypnr poppy eqcheck openroad; do
  command -v "$command" > /dev/null || { echo "ci: $command is not installed" >&2; exit 1; }
done
