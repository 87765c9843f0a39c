# Adds 20 ps to every clock-to-output delay of otn_valid in the fast model, so that its hold reads 19 ps optimistic under the 5% early derate
# expect: views_liberty: ff: otn_valid hold: block [-0-9.]+ ps, model [-0-9.]+ ps, \+(1[89]|2[01])\.[0-9]+ ps
# Both delay groups of the arc change, because the timer takes the smaller of
# the two as the early delay: 20 ps on the early group alone would move the
# hold of otn_valid by only the gap to the late group, about 7 ps at FF. The
# setup of otn_valid reads 21 ps pessimistic too.
/pin("otn_valid")/,/^    }$/{
  /cell_\(rise\|fall\)(/,/}/{
    /^ *\(values(\)\?"[0-9]/{
      # Pad each one-digit value with a leading zero
      :pad
      s/\([",]\)\([0-9]\)\([.,"]\)/\10\2\3/
      t pad

      # Mark the tens digit of each value
      :mark
      s/\([",]\)\([0-9]*\)\([0-9][0-9][.,"]\)/\1\2#\3/
      t mark

      # Add 2 to each marked digit, carrying with a +
      s/#0/2/g
      s/#1/3/g
      s/#2/4/g
      s/#3/5/g
      s/#4/6/g
      s/#5/7/g
      s/#6/8/g
      s/#7/9/g
      s/#8/+0/g
      s/#9/+1/g
      :carry
      s/0+/1/g
      s/1+/2/g
      s/2+/3/g
      s/3+/4/g
      s/4+/5/g
      s/5+/6/g
      s/6+/7/g
      s/7+/8/g
      s/8+/9/g
      s/9+/+0/g
      t carry
      s/\([",]\)+/\11/g
    }
  }
}
