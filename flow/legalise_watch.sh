pid=$1
log=$2
limit=${LEGALISE_LIMIT:-900}
step=${LEGALISE_POLL:-10}

# The static placer of nextpnr can stay in its final strict legalisation without
# end, so the run is stopped once the log has shown that step alone for
# LEGALISE_LIMIT seconds (the step takes under a minute on every run that
# leaves it). The stopped run has no routed design and fails its bars.
while kill -0 "$pid" 2>/dev/null; do
  sleep "$step"
  [ -f "$log" ] || continue
  last=$(tail -n 1 "$log")
  case "$last" in
    "Info: Strict legalising "*) ;;
    *) continue ;;
  esac
  age=$(( $(date +%s) - $(stat -c %Y "$log") ))
  if [ "$age" -ge "$limit" ]; then
    pkill -TERM -P "$pid" 2>/dev/null
    kill -TERM "$pid" 2>/dev/null
    echo "ERROR: strict legalisation stopped by flow/legalise_watch.sh after $age s without progress" >> "$log"
    exit 0
  fi
done
