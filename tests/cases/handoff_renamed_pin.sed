s/^\(  PIN \)ring_update$/\1ring_update_renamed/
s/^\(  END \)ring_update$/\1ring_update_renamed/
