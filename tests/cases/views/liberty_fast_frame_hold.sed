# Takes 20 ps from the hold tables of otn_frame in the fast model, so that its hold reads 20 ps optimistic and its setup is unchanged
# expect: views_liberty: ff: otn_frame hold: block [-0-9.]+ ps, model [-0-9.]+ ps, \+(1[89]|2[01])\.[0-9]+ ps
# Every entry of these tables is above 20 ps at FF. A smaller one would be left
# with a ~ in it, which the Liberty reader refuses, and the case would then
# fail for another reason than the one it expects.
/pin("otn_frame")/,/^    }$/{
  /timing_type : hold_rising;/,/^      }$/{
    /^ *\(values(\)\?"[0-9]/{
      # Mark the tens digit of each value
      :mark
      s/\([",]\)\([0-9]*\)\([0-9][0-9][.,"]\)/\1\2#\3/
      t mark

      # Take 2 from each marked digit, borrowing with a ~
      s/#0/~8/g
      s/#1/~9/g
      s/#2/0/g
      s/#3/1/g
      s/#4/2/g
      s/#5/3/g
      s/#6/4/g
      s/#7/5/g
      s/#8/6/g
      s/#9/7/g
      :borrow
      s/1~/0/g
      s/2~/1/g
      s/3~/2/g
      s/4~/3/g
      s/5~/4/g
      s/6~/5/g
      s/7~/6/g
      s/8~/7/g
      s/9~/8/g
      s/0~/~9/g
      t borrow
    }
  }
}
