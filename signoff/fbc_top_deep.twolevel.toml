# the twolevel top's power bound is the locked one
