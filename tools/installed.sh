#!/usr/bin/env bash
# the tools that the flow and CI call, and the versions that tools/README.rst names
status=0
for command in gatesyn laypnr poppy eqcheck openroad signoff; do
  if ! command -v "$command" >/dev/null; then
    echo "$command is not installed"
    status=1
  fi
done
exit $status
