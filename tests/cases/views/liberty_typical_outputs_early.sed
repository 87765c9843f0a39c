# Takes 20 ps from every clock-to-output delay of the typical model, as a model written with too short a clock insertion would stand, so that its setup reads 21 ps optimistic at every output under the 5% late derate
# expect: views_liberty: tt: [a-z0-9_]+(\[[0-9]+\])? setup: block [-0-9.]+ ps, model [-0-9.]+ ps, \+(1[89]|2[01])\.[0-9]+ ps
# This one case stands for the typical corner: its model is compared with the
# flat block timed with the TT cells and parasitics by the same steps as the
# other corners, and only the setup and hold of the outputs move here, not the
# arcs or their order. The hold of the outputs reads 19 ps pessimistic too,
# because the timer takes the smaller of the two delay groups of an arc as its
# early delay and the larger as its late one.
/timing_type : rising_edge;/,/fall_transition/{
  /cell_\(rise\|fall\)(/,/}/{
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
