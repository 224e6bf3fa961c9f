# The sticky status bit's flop takes its own QN at D, so it toggles and never
# takes its reset, which must leave an output unknown.
/^ [A-Za-z0-9_]* \\status\.sample_error_q\$[A-Za-z0-9_]* /,/;$/{
  /\.QN(/{h;s/.*\.QN(\([^)]*\)).*/\1/;x;}
  /\.D(/{G;s/\.D([^)]*)\(.*\)\n\(.*\)$/.D(\2)\1/;}
}
