# the twolevel lane's power bound is the locked one; leakage is reported beside release 1.2's
