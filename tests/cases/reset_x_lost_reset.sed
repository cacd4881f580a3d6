# Registers without reset in the final netlists
#
# Deliberate netlist fault for scripts/check_reset_x.sh: the data pin of the slice's initialising flag and of
# host port 0's skid valid flag is tied to the register's own output, so each toggles from its unknown start and
# never takes its reset value.

# gather the instance up to its closing semicolon
/^ *[A-Za-z0-9_]+ +(initialising_reg|\\u_host0\.skid_valid_q_reg) /{
  :more
  /;$/!{
    N
    b more
  }

  # tie D to the net on QN
  s/\.D\([^)]*\)(.*\.QN\(([^)]*)\))/.D(\2)\1/
  s/(\.QN\(([^)]*)\).*)\.D\([^)]*\)/\1.D(\2)/
}
