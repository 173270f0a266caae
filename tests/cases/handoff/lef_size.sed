# The macro's width no longer that of its layout
s/^\(  SIZE \)[0-9.]* BY/\1900.000 BY/
