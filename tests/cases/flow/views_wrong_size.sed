# Abstract 300 um wide
s/^  SIZE [0-9.]* BY /  SIZE 300 BY /
