# Move the access of BIST_FAIL one column to the left, into the gap after the name
s/^\(0x010   BIST_FAIL   \) RO /\1RO  /
